# flops to scan flops
# A flop is rebuilt under its own name as the SDFH of the same drive and flavour, since swapMaster
# needs equal pins. SE joins scan_en now and SI stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} continue
    if {![regexp {^DFFHQNx([0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx$drive$flavour]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for SDFH"
