source flow/common/settings.tcl
source flow/common/setup.tcl

read_stage place SS
read_liberty $::env(PART_LIB)
# The partition's timing model was written with scan_en held low, so the case analysis that reaches its pins
# changes nothing inside it, and the warning about it is silenced.
suppress_message STA 3793
read_constraints wrb_top

# scan enable and test mode held low, as at placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

# a quarter of every layer is held back, as the spine's height assumes
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/groute_congestion.rpt

estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3

save_stage groute

# pictures come from the open tool, which draws them
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -exit flow/wrb_top/images.tcl >@ stdout 2>@ stderr
