source flow/common/settings.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# slow corner, register file last
foreach file $liberty(SS) {
  read_liberty $file
}
set_dont_use $dont_use

# registers as written, so the register check and the scan swap can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a hardened block stays an instance of its own name
set options {}
foreach box [split [string trim $::env(BLACKBOX)]] {
  lappend options -blackbox $box
}
read_rtl -top $design {*}$options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC)

# instantiated clock gates stay as placed
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$design.v
