source flow/common/settings.tcl
source flow/common/setup.tcl

read_stage pdn SS
read_liberty $::env(PART_LIB)
read_constraints wrb_top

check_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# The admission logic packs densely at the spine's centre. At a density of 0.6 without routability, the global
# route overflowed there by 175,000 tracks, so cells are spread and swollen where routes crowd.
global_placement -timing_driven -routability_driven -density 0.35
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supplies

# placed timing at the slow corner, clocks ideal
set report $build_dir/reports/place_timing.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 3
report_wns -digits 3
report_design_area

# static drop of the spine's own cells, fed on the 40 um grid
# The kit gives M8 and M9 no resistance. The partition views carry no power, so their current is left out here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40 -bump_size 2 -bump_interval 1
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS
}

save_stage place
save_stage_def place
