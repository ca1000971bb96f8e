source [file join [file dirname [file dirname [info script]]] common settings.tcl]

read_db $::env(BUILD_DIR)/pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $::env(PART_LIB)
read_sdc $::env(SDC)
source $rc_tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -density 0.6
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# placed timing at the slow corner, clocks ideal
set report $::env(BUILD_DIR)/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 3
report_wns -digits 3
report_design_area

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
