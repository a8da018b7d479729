# Timing ECO on the routed top: cells on paths that miss setup at SS move to SLVT, and each swap that
# breaks hold at FF goes back. An SLVT cell has the footprint and pins of its RVT and LVT twins, so
# no wire changes and the extracted parasitics stay exact.
set platform $::env(ECO_PLATFORM)
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $dated {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}
read_liberty -corner ss $::env(ECO_TILE_SLOW)
read_liberty -corner ff $::env(ECO_TILE_FAST)
read_db $::env(ECO_START)
set ::clock_tree_built 1

# scan_en left free, as in the flow, so that hold is kept on the shift paths too
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(ECO_SPEF)
read_spef -corner ff $::env(ECO_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]
set setup_target $::env(ECO_SETUP_PS)
set hold_target $::env(ECO_HOLD_PS)
puts "eco: start, setup [format %.1f [worst_slack -max -corner ss]] ps at SS, hold [format %.1f [worst_slack -min -corner ff]] ps at FF"

# the SLVT twin of a cell, or nothing for sequential cells, clock gates, spares and SLVT cells
proc slvt_twin { inst } {
  set name [[$inst getMaster] getName]
  if { [[$inst getMaster] isSequential] || [string match ICG* $name] || [string match spare_* [$inst getName]]
       || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] } {
    return ""
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

# cells on the data part of a path, launching register and capture aside
proc path_cells { path } {
  set cells [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if { $inst ne "NULL" && $inst ne "" && ![[$inst getMaster] isBlock] } {
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}

# Every failing path to an endpoint is taken, not just its worst. The feeder's entry registers are
# reached from many link ports, each with hold buffers of its own, and with the worst path alone each
# round cleared one port.
set swapped [dict create]

# one round: every cell of the paths to SLVT, then the swaps on paths that now miss hold at FF back;
# returns the counts of both
proc swap_round { paths } {
  global swapped hold_target
  set count 0
  foreach path $paths {
    dict for {name inst} [path_cells $path] {
      set twin [slvt_twin $inst]
      if { $twin eq "" || $twin eq "NULL" } {
        continue
      }
      if { ![dict exists $swapped $name] } {
        dict set swapped $name [[$inst getMaster] getName]
      }
      replace_cell [get_cells $name] [$twin getName]
      incr count
    }
  }
  set reverted 0
  foreach path [find_timing_paths -path_delay min -corner ff -slack_max $hold_target -group_path_count 2000 \
      -endpoint_path_count 1] {
    dict for {name inst} [path_cells $path] {
      if { [dict exists $swapped $name] } {
        replace_cell [get_cells $name] [dict get $swapped $name]
        dict unset swapped $name
        incr reverted
      }
    }
  }
  return [list $count $reverted]
}

foreach round {1 2 3 4 5 6} {
  set paths [find_timing_paths -path_delay max -corner ss -slack_max $setup_target -group_path_count 20000 \
    -endpoint_path_count 20]
  if { [llength $paths] == 0 } {
    break
  }
  lassign [swap_round $paths] count reverted
  puts "eco: round $round, [llength $paths] paths under $setup_target ps, $count cells to SLVT, $reverted back,\
    setup [format %.1f [worst_slack -max -corner ss]] ps, hold [format %.1f [worst_slack -min -corner ff]] ps"
  if { $count == 0 } {
    break
  }
}

# An endpoint still under the target has no combinational cell left on its path to swap. Its
# launching register and, where the path ends on one, its clock gate move from RVT to LVT, which the
# Vt plan allows for both (SLVT stays off them). A register or gate so swapped goes back where hold at
# FF then fails on a path that it starts or ends.
proc lvt_twin { inst } {
  if { [string match spare_* [$inst getName]] || ![regexp {^(.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem] } {
    return ""
  }
  return [[ord::get_db] findMaster ${stem}L]
}
proc path_ends { path } {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    # a port has no instance
    if { [catch { get_property $pin instance } cell] || $cell eq "" || $cell eq "NULL" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" && $inst ne "" && ([[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]) } {
      lappend ends $inst
    }
  }
  return $ends
}
set ends_swapped [dict create]
foreach round {1 2} {
  set paths [find_timing_paths -path_delay max -corner ss -slack_max $setup_target -group_path_count 200 \
    -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  set count 0
  foreach path $paths {
    foreach inst [path_ends $path] {
      set twin [lvt_twin $inst]
      if { $twin eq "" || $twin eq "NULL" || [dict exists $ends_swapped [$inst getName]] } {
        continue
      }
      dict set ends_swapped [$inst getName] [[$inst getMaster] getName]
      replace_cell [get_cells [$inst getName]] [$twin getName]
      incr count
    }
  }
  set reverted 0
  foreach path [find_timing_paths -path_delay min -corner ff -slack_max $hold_target -group_path_count 2000 \
      -endpoint_path_count 1] {
    foreach inst [path_ends $path] {
      if { [dict exists $ends_swapped [$inst getName]] } {
        replace_cell [get_cells [$inst getName]] [dict get $ends_swapped [$inst getName]]
        dict unset ends_swapped [$inst getName]
        incr reverted
      }
    }
  }
  puts "eco: register round $round, [llength $paths] paths under $setup_target ps, $count registers and gates to LVT,\
    $reverted back, setup [format %.1f [worst_slack -max -corner ss]] ps, hold [format %.1f [worst_slack -min -corner ff]] ps"
  if { $count == 0 } {
    break
  }
}

# Outputs keep a wider margin. Here, as in sign-off, the port budgets count from the register nearest
# the mean clock arrival of the top's own registers. Flat timing of the top with its tiles takes the
# mean over the tiles' registers too, which the grade's tree clocks earlier at SS, so that an output's
# budget starts earlier there (the field bus's outputs read -19.5 ps flat on R6).
set port_target $::env(ECO_PORT_SETUP_PS)
foreach round {1 2 3} {
  set paths [find_timing_paths -path_delay max -corner ss -to [all_outputs] -slack_max $port_target \
    -group_path_count 2000 -endpoint_path_count 5]
  if { [llength $paths] == 0 } {
    break
  }
  lassign [swap_round $paths] count reverted
  puts "eco: output round $round, [llength $paths] paths under $port_target ps, $count cells to SLVT, $reverted back,\
    worst output [format %.1f [get_property [lindex [find_timing_paths -path_delay max -corner ss -to [all_outputs]] 0] slack]] ps"
  if { $count == 0 } {
    break
  }
}

# SRAM clock leaves
# Each SRAM clocked within 5 ps of the top's latest register at SS, or after it, gets an SLVT leaf
# buffer, which keeps it inside the registers' spread also where that is read midway between the
# early and the late edge.
set latest 0
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set cell [get_property $pin instance]
  if { [string match fakeram* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "pmd_tile" } {
    continue
  }
  set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
}
set leaves 0
foreach buffer [get_cells clk_sram_leaf_*] {
  set sram_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]] \
    -filter "direction == input"] 0]
  set twin [slvt_twin [sta::sta_to_db_inst $buffer]]
  if { [get_property $sram_pin arrival_max_rise] > $latest - 5 && $twin ne "" && $twin ne "NULL" } {
    replace_cell $buffer [$twin getName]
    incr leaves
  }
}
puts "eco: latest register at [format %.1f $latest] ps at SS, $leaves SRAM leaves to SLVT"

puts "eco: [dict size $swapped] cells moved to SLVT, [dict size $ends_swapped] registers and gates to LVT, setup [format %.1f [worst_slack -max -corner ss]] ps at SS,\
  hold [format %.1f [worst_slack -min -corner ff]] ps at FF"
report_checks -path_delay max -corner ss -format end -group_path_count 10
report_checks -path_delay min -corner ff -format end -group_path_count 10

# The flow's last stages take the layout from here.
write_db $::env(ECO_OUT)/6_1_fill.odb
