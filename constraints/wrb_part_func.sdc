# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, so its delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, one set for all eight placements, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lanes
# ln_valid comes through admission and reaches only the lane valid flops, so it arrives last
set_input_delay {*}$outside -max 700 [get_ports ln_valid*]
set_input_delay {*}$outside -min 40 [get_ports ln_valid*]
set_input_delay {*}$outside -max 600 [get_ports {ln_load* ln_pos* ln_slot* ln_data*}]
set_input_delay {*}$outside -min 40 [get_ports {ln_load* ln_pos* ln_slot* ln_data*}]

# call notify
set_input_delay {*}$outside -max 600 [get_ports {cn_valid cn_slot* cn_mask*}]
set_input_delay {*}$outside -min 40 [get_ports {cn_valid cn_slot* cn_mask*}]

# read request and read data
set_input_delay {*}$outside -max 600 [get_ports {rd_valid rd_slot*}]
set_input_delay {*}$outside -min 40 [get_ports {rd_valid rd_slot*}]
set_output_delay {*}$outside -max 500 [get_ports {rd_data* rd_mask*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_data* rd_mask*}]

# done flags
set_output_delay {*}$outside -max 500 [get_ports done*]
set_output_delay {*}$outside -min 0 [get_ports done*]

# reset
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 40 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 40 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
