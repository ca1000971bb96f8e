# the router's own commands behind the names that the flow's scripts use

# nets kept to a range of routing layers by both routers and by repair
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# setup and hold repair on the routed database, each round routed again and extracted with the given rules
# With closing set, a narrow miss at the end also gets the router's last steps: late nets that go round are
# shortened and late registers' clocks are moved.
proc repair_extracted_timing {rounds setup_margin hold_margin rules bottom_layer top_layer {closing 0}} {
  set options [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]]
  if {$closing} {
    lappend options -all_gains
  }
  repair_routed_timing {*}$options
}


# extraction that keeps its result despite opens and shorts that a later routing round clears
proc extract_despite_faults {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
