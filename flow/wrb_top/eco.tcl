source flow/common/settings.tcl
source flow/common/setup.tcl
source flow/wrb_top/procs.tcl

read_db $build_dir/droute.odb
read_top_scenes

# last misses on extracted wires
# Each round repairs setup and then hold on the routed top, routes the changed nets again and extracts once more. A
# round that ends worse is taken back.
set reports $build_dir/reports
file mkdir $reports
set vt_swap_margin 30
set vt_share_bound 0.22

# nets that detailed routing left in violation are taken up and routed again
set block [ord::get_db_block]
set nets {}
set report [open $reports/droute_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
}
close $report
puts "eco: [dict size $nets] nets in router violations: [dict keys $nets]"
if {[dict size $nets]} {
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

extract_parasitics -ext_model_file $rcx_rules
read_top_constraints
report_scenes
unset_dont_use [get_lib_cells $hold_cells]
repair_extracted_timing 3 10 2 $rcx_rules M2 M7

# useful skew at the last late registers
# Sign-off's extraction puts the registers' mean clock arrival, and with it the port budgets, about 8 ps later than
# this one, so the return pins' paths into early lane registers read tighter there. A register that ends a path with
# little slack, and has hold slack at its input and setup slack at its outputs to spare, gets its clock one buffer
# later. Only the new buffers move, so the other cells keep their routes.
set skew_cell BUFx2_ASAP7_75t_SL
set late_slack 15
set input_hold_spare 20
set output_setup_spare 60
extract_parasitics -ext_model_file $rcx_rules
set skewed {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $late_slack] {
  set data [$end pin]
  set inst [$data instance]
  if {$inst eq "NULL" || [get_property $data direction] ne "input"} {
    continue
  }
  set name [get_full_name $inst]
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq "" || [string match ICG* [get_property [get_lib_cells -of_objects [get_cells $name]] name]]} {
    continue
  }
  set output_slack 1e9
  foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set output_slack [expr {min($output_slack, [get_property $output slack_max])}]
  }
  if {[get_property $data slack_min] > $input_hold_spare && $output_slack > $output_setup_spare} {
    dict set skewed $name $clock_pin
  }
}
puts "eco: [dict size $skewed] late registers get their clock one buffer later"
if {[dict size $skewed]} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set count 0
  dict for {name clock_pin} $skewed {
    set net [$block findNet [get_full_name [get_nets -of_objects $clock_pin]]]
    lappend touched $net
    lassign [[$block findInst $name] getLocation] x y
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_skew_$count -net_name clock_skew_$count
    incr count
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  extract_parasitics -ext_model_file $rcx_rules
  read_top_constraints
  report_scenes
}
global_connect
check_placement

# super low threshold cells back to low threshold where the paths through them keep their slack
# The repairs above reach for super low threshold cells first, and the top holds at most a quarter of them. The
# flavours share their layouts' outlines and pins, so the swap needs no new placement or routing.
extract_parasitics -ext_model_file $rcx_rules
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(\w+)_ASAP7_75t_SL$} $master -> base] && ![$inst isDoNotTouch] && ![string match ICG* $master]} {
    set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
    if {$output ne "" && ![sta::is_clock $output]} {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        lappend candidates [list $slack $inst $base $output]
      }
    }
  }
}
# Cells with the most slack go first, and the swaps stop once the share is within its bound.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    incr cells
  }
}
set needed [expr {[llength $candidates] - int(floor($vt_share_bound * $cells))}]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack inst base output
  if {$swapped >= $needed || $slack < $vt_swap_margin} {
    break
  }
  set low [$db findMaster ${base}_ASAP7_75t_L]
  if {$low eq "NULL"} {
    continue
  }
  set high [$inst getMaster]
  $inst swapMaster $low
  if {[get_property $output slack_max] < $vt_swap_margin} {
    $inst swapMaster $high
  } else {
    incr swapped
  }
}
puts "eco: $swapped of [llength $candidates] super low threshold cells swapped to low threshold, $cells cells"
report_scenes

save_stage eco
