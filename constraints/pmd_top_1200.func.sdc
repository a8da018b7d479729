# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test mode
if {![info exists ::env(SCAN_EN_FREE)]} {
    # scan_en is low in functional operation; the layout flow sets SCAN_EN_FREE so that shift paths get hold repair too
    set_case_analysis 0 [get_ports scan_en]
} else {
    # With scan_en free in the layout flow only its hold is wanted here. Its setup is timed in shift mode,
    # and sign-off holds it at 0 in this mode.
    set_false_path -setup -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {part_ready fb_out_valid fb_out_data* apb_prdata* apb_pready apb_pslverr scan_out* scan_apb_out}]
set_load 8 [get_ports {rd_valid rd_data* rd_last}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so they take 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# The link budgets are the base's in picoseconds, not shares of the shorter period, because the wires
# to the neighbouring blocks and across the die do not shrink with it.

# particle link
set_input_delay {*}$core -max 376 [get_ports {part_valid part_data0* part_data1* part_keep* part_last}]
set_input_delay {*}$core -min 0 [get_ports {part_valid part_data0* part_data1* part_keep* part_last}]
set_output_delay {*}$core -max 376 [get_ports part_ready]
set_output_delay {*}$core -min 0 [get_ports part_ready]

# readout link
set_input_delay {*}$core -max 470 [get_ports rd_ready]
set_input_delay {*}$core -min 0 [get_ports rd_ready]
set_output_delay {*}$core -max 470 [get_ports {rd_valid rd_data* rd_last}]
set_output_delay {*}$core -min 0 [get_ports {rd_valid rd_data* rd_last}]

# field bus
set_input_delay {*}$core -max 424 [get_ports {fb_in_valid fb_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {fb_in_valid fb_in_data*}]
set_output_delay {*}$core -max 424 [get_ports {fb_out_valid fb_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {fb_out_valid fb_out_data*}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan
# In functional mode no chain shifts and nothing samples the scan ports, so they keep only 50 ps
# outside, about one buffer and a short wire at SS, to stay timed. Their budgets are those of shift mode.
set_input_delay {*}$core -max 50 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 50 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_input_delay {*}$apb -max 50 [get_ports scan_apb_in]
set_input_delay {*}$apb -min 0 [get_ports scan_apb_in]
set_output_delay {*}$apb -max 50 [get_ports scan_apb_out]
set_output_delay {*}$apb -min 0 [get_ports scan_apb_out]

# resets
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 0 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]
# rst_n and presetn are asserted asynchronously and only reach the reset synchronizers and the
# status synchronizers of the other domain; the bound keeps their wires within one core period
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n presetn}]
# no hold check on an asynchronous input; the synchronizers take care of release
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# the command handshake and the status synchronizers cross between asynchronous clocks; the
# bound keeps each crossing wire under one core period so that the held code, shift and counts
# settle well before the synchronized request or acknowledge qualifies them
set_max_delay -ignore_clock_latency 833 -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# as above, from the core to the APB side
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks pclk]
# as above, from the core to the APB side
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
