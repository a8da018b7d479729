# scan chains by location
# Flops are taken row band by row band, west to east and back, and cut into equal chains. SDFH has
# only QN, so each chain inverts once a flop and the outputs carry the inverted sum of the chain.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [expr {$::env(SCAN_BAND_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]
set length [expr {int(ceil([llength $flops] / double($chains)))}]

# the net that a port drives, behind its buffer if it has one
proc scan_port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# the tie cell that drives a scan output, and the pin it drives
proc scan_output_tie {block name} {
    set net [[$block findBTerm $name] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        return [list [[[$input getNet] getFirstOutput] getInst] $input]
    }
    return [list [$driver getInst] [$block findBTerm $name]]
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set previous [scan_port_net $block scan_in\[$chain\]]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    lassign [scan_output_tie $block scan_out\[$chain\]] tie sink
    if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    set tied [[$tie findITerm L] getNet]
    $sink disconnect
    $sink connect $previous
    odb::dbInst_destroy $tie
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
    puts "scan: chain $chain holds [llength $members] flops"
}
