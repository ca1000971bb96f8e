# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# scan shift and the synchronizer bypass are off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# port budgets from the mean clock arrival at the top's own registers
# Flat timing loads the partitions' registers too, so it picks the reference pins among the top's registers itself
# and passes them in port_reference.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
  set register_port [list -clock reg_clk -reference_pin [get_pins [dict get $::port_reference reg_clk]]]
} else {
  set core [at_mean_arrival clk]
  set register_port [at_mean_arrival reg_clk]
}

# The layout's last repair reads the data ports tighter by ::port_margin (setup and hold, in ps), because the
# reference register and the far lanes hang on different branches of the trunk, whose wide wires sign-off's
# extraction reads at the rules' single width. Sign-off itself reads the budgets as they stand.
set port_setup 0
set port_hold 0
if {[info exists ::port_margin]} {
  set port_setup [dict get $::port_margin setup]
  set port_hold [dict get $::port_margin hold]
}

# return bus
set_input_delay {*}$core -max [expr {455 + $port_setup}] [get_ports {ret_valid* ret_data* ret_lane* ret_slot*}]
set_input_delay {*}$core -min [expr {0 - $port_hold}] [get_ports {ret_valid* ret_data* ret_lane* ret_slot*}]
set_output_delay {*}$core -max [expr {410 + $port_setup}] [get_ports ret_ready*]
set_output_delay {*}$core -min [expr {0 - $port_hold}] [get_ports ret_ready*]

# call notify
set_input_delay {*}$core -max [expr {365 + $port_setup}] [get_ports {call_valid call_slot* call_mask*}]
set_input_delay {*}$core -min [expr {0 - $port_hold}] [get_ports {call_valid call_slot* call_mask*}]

# restored warp
set_output_delay {*}$core -max [expr {410 + $port_setup}] [get_ports {warp_valid warp_slot* warp_mask* warp_data*}]
set_output_delay {*}$core -min [expr {0 - $port_hold}] [get_ports {warp_valid warp_slot* warp_mask* warp_data*}]

# register port, with its input delay taken equal to its output delay
set_input_delay {*}$register_port -max 2000 [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_port -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata*}]

# scan and test pins, the last chain on the register port clock
# They carry nothing in this mode, so they take only the smallest budget that sign-off accepts. A chain's ports at
# the spine's west end reach partition scan pins up to 700 um away, and 0.2 ns there cost 60 to 70 ps of setup.
set register_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 5 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core -max 5 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_port -max 5 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register_port -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register_port -max 5 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register_port -min 0 [get_ports "scan_out\[$register_chain\]"]

# The core reset is asynchronous and enters only the reset synchronizer, which needs a bound and no hold check.
# The input delay of 0 makes the pin a timed startpoint, since a maximum delay alone leaves the synchronizer's first
# flop unconstrained. The maximum delay then sets the bound and the hold check stays cut.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The register port reset also enters the reset synchronizer of the core half of the handshake. It is bounded by
# one core cycle after its budget on the register port clock, and needs no hold check there.
set_max_delay [expr {2000 + 909}] -ignore_clock_latency -from [get_ports reg_rst_n] -to [all_registers -clock clk]
set_false_path -hold -from [get_ports reg_rst_n] -to [all_registers -clock clk]

# register port to core: the request level passes a synchronizer and the held fields are read only after it
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]

# core to register port: the acknowledge level passes a synchronizer and the read data are held while it is high
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
