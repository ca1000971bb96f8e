source flow/common/settings.tcl
source flow/common/setup.tcl

set view $::env(VIEW)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
read_db $build_dir/$::env(SOURCE).odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/wrb_part.lef
  exit
}

# The timing model would count the clock port's driving cell into every arc, so the views are written from the
# functional constraints without driving cells. Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
set source [open constraints/wrb_part_func.sdc]
set text [read $source]
close $source
set sdc [open $abstract_dir/wrb_part_$view.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc $line
  }
}
close $sdc

# clocks through the built tree, on the extracted wires of the routed partition
set ::clock_tree_built 1
read_timing_views $view
read_constraints wrb_part $abstract_dir/wrb_part_$view.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/$::env(SOURCE).spef
report_clock_latency -digits 1
write_timing_model -library_name wrb_part_$view -cell_name wrb_part $abstract_dir/wrb_part_$view.lib
