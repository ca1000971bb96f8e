source flow/common/settings.tcl
source flow/common/setup.tcl

read_stage scan_swap SS
read_constraints wrb_part

check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density
check_supplies

save_stage global_place
save_stage_def global_place
