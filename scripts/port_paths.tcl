# Worst path at SS through each of a list of ports of a routed top, with the clock expanded, so that
# two layouts' paths can be set side by side. PORTS_OUT lists outputs (paths to them), PORTS_SETUP
# and PORTS_HOLD inputs (setup or hold paths from them). Fails on a port without a path.
set platform $::env(PORTS_PLATFORM)
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $dated {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(PORTS_TILE_VIEW)
read_verilog $::env(PORTS_RESULTS)/6_final.v
link_design pmd_top
read_spef $::env(PORTS_RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

set missing 0
proc port_path { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "port_paths: no path [lrange $args 0 0] [get_full_name [lindex $args 1]] [lrange $args 2 end]"
    incr ::missing
    return
  }
  report_checks {*}$args -format full_clock_expanded -fields {cap slew fanout} -digits 1
}
foreach port $::env(PORTS_OUT) {
  port_path -to [get_ports $port] -path_delay max
}
foreach port $::env(PORTS_SETUP) {
  port_path -from [get_ports $port] -path_delay max
}
foreach port $::env(PORTS_HOLD) {
  port_path -from [get_ports $port] -path_delay min
}
if {$missing > 0} {
  puts "port_paths: $missing paths missing"
  exit 1
}
puts "port_paths: done"
