source flow/common/settings.tcl
source flow/common/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PART_LEF)
read_def $build_dir/place.def

# routing demand of the placement, with the gcells that the global route left over capacity
set chip [[ord::get_db] getChip]
set overflow $build_dir/reports/groute_congestion.rpt
if {[file exists $overflow]} {
  odb::dbMarkerCategory_fromTR $chip Overflow $overflow
}

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 900 $::build_dir/reports/place.png

  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  set markers [$::chip findMarkerCategory Overflow]
  if {$markers ne "NULL"} {
    gui::select_marker_category $markers
  }
  save_image -width 1800 $::build_dir/reports/groute_congestion.png
} false
