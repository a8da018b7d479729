foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {top files sdc out} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is required" }
}
set top $option(top)
set out $option(out)
file mkdir $out

# ASAP7 SS libraries, RVT first so that flops and clock cells are RVT
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {R L}
foreach vt $vts {
    set name [dict get {R RVT L LVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# macros
foreach ram {fakeram_256x128 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$ram.lib
    read_lef $platform/lef/$ram.lef
}
if {[info exists option(box_lib)] && $option(box_lib) ne ""} {
    read_liberty $option(box_lib)
}
if {[info exists option(box_lef)] && $option(box_lef) ne ""} {
    read_lef $option(box_lef)
}

# cells
# Only flops with a scan twin are allowed: DFFHQNx1-3 become SDFHx1-3 in layout. DFFHQx4 has Q and
# no twin, and the negative-edge flops and latches have no place in the design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# sources
set sources {}
set includes {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend includes {*}[split [string trimright $dir +] +]
    } else {
        lappend sources $line
    }
}
close $list
set read_options [list -top $top]
foreach dir $includes {
    lappend read_options -include $dir
}
if {[info exists option(lanes)]} {
    lappend read_options -parameter DEPOSIT_LANES=$option(lanes)
}
# defines of the sources, NAME=VALUE, comma-separated
if {[info exists option(define)]} {
    foreach definition [split $option(define) ,] {
        lappend read_options -define $definition
    }
}
if {[info exists option(blackbox)]} {
    foreach module [split $option(blackbox) ,] {
        lappend read_options -blackbox $module
    }
}
read_rtl {*}$read_options {*}$sources

if {[info exists option(reset)]} {
    set_reset_inputs [split $option(reset) ,]
}

# registers and hierarchy
# Registers keep their names and their stored polarity, and none is joined or dropped for being
# constant or equal, so that equivalence and the sign-off netlist check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

if {[info exists option(threads)]} {
    set_thread_count $option(threads)
}

# constraints
read_sdc -read_dir /opt/signoff $option(sdc)

# clock gates
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# synthesis
synthesize -stages $out/stages
write_hints $out/hints

# results
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/$top.v
