# scan outputs behind buffers
# Stitching joins each scan output to the net of the last flop of its chain, which can also feed
# logic, and sign-off wants a buffer of its own at every output port that switches.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue

    set name [string map {[ _ ] {}} [$bterm getName]]
    set inst [odb::dbInst_create $block $buffer ${name}_buffer]
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    set pin [$bterm getBBox]
    $inst setLocation [expr {[$pin xMin] - 2 * [$buffer getWidth]}] [$pin yMin]
    $inst setPlacementStatus PLACED
    puts "scan: [$bterm getName] buffered"
}
