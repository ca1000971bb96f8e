source flow/common/settings.tcl
source flow/common/setup.tcl

set view $::env(VIEW)
file mkdir $abstract_dir
read_db $build_dir/$::env(SOURCE).odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/wrb_part.lef
  exit
}

# The timing model would count the clock port's driving cell into every arc, so the views are written from the
# functional constraints without driving cells, and each corner in a session of its own.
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

read_timing_views $view
read_constraints wrb_part $abstract_dir/wrb_part_$view.sdc
estimate_parasitics -placement
write_timing_model -library_name wrb_part_$view -cell_name wrb_part $abstract_dir/wrb_part_$view.lib
