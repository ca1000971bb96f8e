source flow/common/settings.tcl
source flow/common/setup.tcl

read_stage scan_stitch SS
read_constraints wrb_part

# port buffers, then slew, load and setup repair on placement wires with ideal clocks
estimate_parasitics -placement
buffer_ports

# The scan enable is held low after its port buffer, as in the functional mode, and gets a tree for slew and load
# alone. Timed against its port budget, its tree had grown to 1,800 fast cells, though sign-off holds it constant.
set_case_analysis 0 [get_ports scan_en]
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement
check_supplies
check_constraints

# placed timing at the slow corner, before the clock tree, as the functional mode of sign-off times it
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/detail_place_func.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/detail_place_func_ends.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_place_limits.txt

save_stage detail_place
save_stage_def detail_place
