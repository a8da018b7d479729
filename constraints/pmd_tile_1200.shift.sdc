# core clock, slowed for shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port delays as in functional mode, since they count from the channel registers' edge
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
