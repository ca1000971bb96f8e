# scan shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# scan enable held for shifting, and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The core reset is held released while the chains shift. With the synchronizer bypassed it would otherwise reach
# the functional inputs of the scan flops with a hold check of its own, which the shift never exercises.
set_case_analysis 1 [get_ports rst_n]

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

# every port, from the mean clock arrival at the registers of its clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# return bus, call notify, restored warp, read tighter in hold by the layout's last repair as in the functional mode
set port_hold 0
if {[info exists ::port_margin]} {
  set port_hold [dict get $::port_margin hold]
}
set core_inputs [get_ports {ret_valid* ret_data* ret_lane* ret_slot* call_valid call_slot* call_mask*}]
set core_outputs [get_ports {ret_ready* warp_valid warp_slot* warp_mask* warp_data*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min [expr {0 - $port_hold}] $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min [expr {0 - $port_hold}] $core_outputs

# register port
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan, the last chain on the register port clock
set register_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_port -max 4000 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register_port -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register_port -max 4000 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register_port -min 0 [get_ports "scan_out\[$register_chain\]"]

# The register port reset reaches the core's registers straight through the bypassed synchronizer in this mode. It is
# bounded by one core cycle after its budget, as in the functional mode, and needs no hold check.
set_max_delay [expr {4000 + 909}] -ignore_clock_latency -from [get_ports reg_rst_n] -to [all_registers -clock clk]
set_false_path -hold -from [get_ports reg_rst_n] -to [all_registers -clock clk]

# register port to core: the request level passes a synchronizer and the held fields are read only after it
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# core to register port: the acknowledge level passes a synchronizer and the read data are held while it is high
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
