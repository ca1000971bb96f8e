source flow/common/settings.tcl
source flow/common/setup.tcl
source flow/wrb_top/procs.tcl

read_db $build_dir/eco.odb
read_top_scenes

# checks of the routed layout
set reports $build_dir/reports
file mkdir $reports
check_placement
check_supplies
set antennas [check_antennas -report_file $reports/final_antennas.txt]
puts "antenna violations: $antennas"
detailed_route -check_only -output_drc $reports/final_drc.rpt

# Database, DEF and netlist are written ahead of extraction, which drops the router's patches.
save_stage final
save_stage_def final

# The netlist for flat timing leaves out taps and fill, which have no timing view and no connection.
write_verilog $build_dir/final_cells.v
set source [open $build_dir/final_cells.v]
set target [open $build_dir/final.v w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$} $line]} {
    puts $target $line
  }
}
close $target
close $source
file delete $build_dir/final_cells.v

# extracted parasitics, one set of rules for every corner
# The trunk's wires are read at the layer's own width, as sign-off's extraction reads them. The database, DEF and
# GDS above keep the drawn width.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
foreach layer_rule [$trunk_rule getLayerRules] {
  set layer [$layer_rule getLayer]
  if {[$layer getName] in {M6 M7}} {
    $layer_rule setWidth [$layer getWidth]
  }
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_top_constraints

# timing on extracted wires
report_scenes
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_$name.txt
  report_checks -scenes $name -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/final_hold_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_top_clock_sinks ss_func $reports/final_clock_ss.txt
report_top_clock_sinks ff_func $reports/final_clock_ff.txt
report_area_figures $reports/final_area.txt
