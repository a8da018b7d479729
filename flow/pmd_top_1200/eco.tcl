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

# the SLVT twin of a cell, or nothing for sequential cells, clock gates and SLVT cells
proc slvt_twin { inst } {
  set name [[$inst getMaster] getName]
  if { [[$inst getMaster] isSequential] || [string match ICG* $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] } {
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
foreach round {1 2 3 4 5 6} {
  set paths [find_timing_paths -path_delay max -corner ss -slack_max $setup_target -group_path_count 20000 \
    -endpoint_path_count 20]
  if { [llength $paths] == 0 } {
    break
  }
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

  # swaps on paths that now miss hold at FF go back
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
  puts "eco: round $round, [llength $paths] paths under $setup_target ps, $count cells to SLVT, $reverted back,\
    setup [format %.1f [worst_slack -max -corner ss]] ps, hold [format %.1f [worst_slack -min -corner ff]] ps"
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

puts "eco: [dict size $swapped] cells moved to SLVT, setup [format %.1f [worst_slack -max -corner ss]] ps at SS,\
  hold [format %.1f [worst_slack -min -corner ff]] ps at FF"
report_checks -path_delay max -corner ss -format end -group_path_count 10
report_checks -path_delay min -corner ff -format end -group_path_count 10

# The flow's last stages take the layout from here.
write_db $::env(ECO_OUT)/6_1_fill.odb
