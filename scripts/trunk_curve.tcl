# delay of a repeated clock trunk against hop length, cell and wire width, on routed and extracted wires at the slow
# corner; one variant a session, as a straight chain of repeaters in a test block of its own
source flow/common/settings.tcl
source flow/common/setup.tcl

set cell $::env(CELL)
set hop $::env(HOP)
set width_factor $::env(WIDTH)
set stages 8
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# netlist: a chain of repeaters
set chain_netlist $out_dir/chain.v
set file [open $chain_netlist w]
puts $file "module trunk_chain (in, out);\n  input in;\n  output out;"
for {set i 0} {$i <= $stages} {incr i} {
  puts $file "  wire n$i;"
}
puts $file "  assign n0 = in;\n  assign out = n$stages;"
for {set i 1} {$i <= $stages} {incr i} {
  puts $file "  $cell r$i (.A(n[expr {$i - 1}]), .Y(n$i));"
}
puts $file "endmodule"
close $file

read_views SS
read_verilog $chain_netlist
link_design trunk_chain

# repeaters in one row, hop um apart, with wires on M6 and M7
set length [expr {($stages + 1) * $hop + 10}]
initialize_floorplan -site $site -die_area [list 0 0 $length 12] -core_area [list 0 0 $length 12]
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
for {set i 1} {$i <= $stages} {incr i} {
  set inst [$block findInst r$i]
  set x [expr {round($i * $hop * $dbu / $site_width) * $site_width}]
  $inst setLocation $x [expr {round(5.4 * $dbu)}]
  $inst setPlacementStatus FIRM
}
place_pin -pin_name in -layer M6 -location [list 0 6] -force_to_die_boundary
place_pin -pin_name out -layer M6 -location [list $length 6] -force_to_die_boundary

set width [expr {0.032 * $width_factor}]
create_ndr -name trunk -width [list M6:M7 $width] -spacing [list M6:M7 0.064]
for {set i 1} {$i < $stages} {incr i} {
  assign_ndr -ndr trunk -net n$i
}
set_routing_layers -signal M6-M7
global_route
detailed_route -output_drc $out_dir/drc.rpt
write_def $out_dir/chain.def
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/chain.spef
read_spef $out_dir/chain.spef

create_clock -name clk -period 909 [get_ports in]
set_input_transition 30 [get_ports in]
set_load 5 [get_ports out]

# from the second repeater to the last, an even number of hops, so that inverters compare like edges
set first [get_property [get_pins r2/A] arrival_max_rise]
set last [get_property [get_pins r$stages/A] arrival_max_rise]
set slew 0
for {set i 2} {$i <= $stages} {incr i} {
  set slew [expr {max($slew, [get_property [get_pins r$i/A] slew_max_rise], [get_property [get_pins r$i/A] slew_max_fall])}]
}
set per_hop [expr {($last - $first) / ($stages - 2)}]
set report [open $out_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set result [open $out_dir/result.txt w]
puts $result [format "%s hop %g um width %.3f um: %.1f ps a hop, %.1f ps a 100 um, input slew at most %.1f ps, %d routing violations" \
  $cell $hop $width $per_hop [expr {100.0 * $per_hop / $hop}] $slew $violations]
close $result
