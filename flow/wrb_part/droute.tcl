source flow/common/settings.tcl
source flow/common/setup.tcl

read_db $build_dir/groute.odb
read_scenes wrb_part

# Rows are filled before routing, because decap cells placed beside finished wires can break their spacing.
filler_placement $fill_cells
global_connect
check_placement

set reports $build_dir/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

save_stage droute
