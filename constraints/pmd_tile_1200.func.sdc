# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
if {![info exists ::env(SCAN_EN_FREE)]} {
    # scan_en is low in functional operation; the layout flow sets SCAN_EN_FREE so that shift paths get hold repair too
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every port faces a register of the top in the channel beside the tile. Outside the tile a path
# needs the channel register's clock-to-output, a buffer and at most 12 um of channel wire, or the
# wire and the channel register's setup, about 120 ps at SS. The tile leaves 250 ps (30% of the
# period, as in the base) to the top and keeps the rest for its own edge registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# records and credits
set_input_delay {*}$outside -max 250 [get_ports {rec_valid* rec_data0* rec_data1*}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid* rec_data0* rec_data1*}]
set_output_delay {*}$outside -max 250 [get_ports rec_credit]
set_output_delay {*}$outside -min 0 [get_ports rec_credit]

# control
set_input_delay {*}$outside -max 250 [get_ports {rst deposit_end}]
set_input_delay {*}$outside -min 0 [get_ports {rst deposit_end}]
set_output_delay {*}$outside -max 250 [get_ports {tile_idle stall}]
set_output_delay {*}$outside -min 0 [get_ports {tile_idle stall}]

# flush link
set_input_delay {*}$outside -max 250 [get_ports flush_ready]
set_input_delay {*}$outside -min 0 [get_ports flush_ready]
set_output_delay {*}$outside -max 250 [get_ports {flush_valid flush_node* flush_data*}]
set_output_delay {*}$outside -min 0 [get_ports {flush_valid flush_node* flush_data*}]

# scan
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
