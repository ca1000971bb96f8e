source [file join [file dirname [file dirname [info script]]] common settings.tcl]

read_db $::env(BUILD_DIR)/place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $::env(PART_LIB)
read_sdc $::env(SDC)
source $rc_tcl

# a quarter of every layer is held back, as the spine's height assumes
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/groute_congestion.rpt \
  -guide_file $::env(BUILD_DIR)/groute.guide

estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3

write_db $::env(BUILD_DIR)/groute.odb

# pictures come from the open tool, which draws them
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -exit [file join [file dirname [info script]] images.tcl] >@ stdout 2>@ stderr
