source flow/common/settings.tcl
source flow/common/setup.tcl
source flow/wrb_top/procs.tcl

read_db $build_dir/droute.odb
read_top_scenes
set ::port_margin {setup 6 hold 6}

# last misses on extracted wires
# Each round repairs setup and then hold on the routed top, routes the changed nets again and extracts once more. A
# round that ends worse is taken back.
set reports $build_dir/reports
file mkdir $reports
set vt_swap_margin 30
set vt_share_bound 0.22

# nets that detailed routing left in violation are taken up and routed again
# With a reach, the nets whose wires or vias come within that many microns of a violation, on its layer or above,
# are taken up as well, so that the router has room where the nets of the violation alone found none.
set block [ord::get_db_block]
proc reroute_violations {report_file {reach 0}} {
  global block reports
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  set nets {}
  set windows {}
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    } elseif {$margin > 0 && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line \
                -> x0 y0 x1 y1 layer]} {
      set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
      lappend windows [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
        [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}] $level]
    }
  }
  close $report
  set near 0
  if {[llength $windows]} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
      }
      set box [[$net getWire] getBBox]
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1 level
        if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} {
          continue
        }
        if {[wire_near $net $wx0 $wy0 $wx1 $wy1 $level]} {
          dict set nets [$net getName] $net
          incr near
          break
        }
      }
    }
  }
  puts "eco: [dict size $nets] nets in or near router violations ($near within $reach um): [dict keys $nets]"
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
}
# whether a net has a via, or a wire on the given routing level or above, inside a window
proc wire_near {net x0 y0 x1 y1 level} {
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
      continue
    }
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $level} {
      return 1
    }
  }
  return 0
}
reroute_violations $reports/droute_drc.rpt

# Clock rounds below can leave a few router faults that a later round clears, so their extraction keeps its result
# despite them. The layout's last check and sign-off judge the routed result.
proc extract_for_timing {rules file} {
  extract_despite_faults $rules
  write_spef $file
  read_spef $file
}

# trunk wires read at the layer's own width
# Sign-off's extraction takes a wire's resistance per length from the rules file, which holds one width a layer, so
# the trunk's 0.16 um wires read as 0.032 um ones there (11.9 ohm/um on M6 against 2.4 drawn). The repairs below
# read them the same way, and the rule gets its drawn width back before the database is saved. Its spacing grows by
# half the width taken off meanwhile, so that wires routed next to a trunk keep their distance from its drawn edge.
# A trunk net that the router takes up meanwhile is routed again at the drawn width.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_widths {}
foreach layer_rule [$trunk_rule getLayerRules] {
  set layer [$layer_rule getLayer]
  if {[$layer getName] in {M6 M7}} {
    set width [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    dict set trunk_widths [$layer getName] [list $width $spacing]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {$spacing + ($width - [$layer getWidth]) / 2}]
  }
}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    dict set trunk_nets [$net getName] [wire_shapes $net]
  }
}
puts "eco: [dict size $trunk_nets] trunk nets read at the layer width"

extract_for_timing $rcx_rules $build_dir/eco.spef
read_top_constraints

# delay cells out and in, then the changed clock nets routed and extracted again
proc apply_clock_edits {tag removed added groups} {
  global block fill_cells reports rcx_rules build_dir
  remove_fillers
  global_route -start_incremental
  set touched {}
  foreach cell $removed {
    lappend touched [[remove_delay_cell $cell] getName]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {name cells} $added {
    lassign [dict get $groups $name] registers offset load_pins place
    lassign $place x y
    set index 0
    foreach cell $cells {
      lappend touched [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]
      while {[$block findInst clock_delay_eco${tag}_${name}_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $cell -load_pins $load_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_delay_eco${tag}_${name}_$index -net_name clock_delay_eco${tag}_${name}_$index
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  extract_for_timing $rcx_rules $build_dir/eco.spef
  read_top_constraints
}

# clock groups balanced again on extracted wires
# The tree stage balances the groups on placement estimates, which put the gated trees 30 to 40 ps further from
# their routed arrival than the partitions and the free registers. Delay cells come out of groups that arrive late
# and go in front of early ones, toward the latest arrival that taking cells out cannot lower. Each round is routed
# and extracted again, because the groups share the trees above them.
set trim_tolerance 6
set coarse_cell BUFx4_ASAP7_75t_R
set fine_cell BUFx2_ASAP7_75t_SL
set partition_cell BUFx12f_ASAP7_75t_SL
set step($coarse_cell) 33.0
set step($fine_cell) 17.0
set step($partition_cell) 15.0
for {set round 0} {$round < 3} {incr round} {
  set groups [clock_groups]
  set plans {}
  set observed {}
  set natural_latest 0
  dict for {name group} $groups {
    lassign $group registers offset load_pins place
    set arrival [expr {[mean_arrival_at ss_func $registers] + $offset}]
    # The cell nearest the pins carries their load, which stays when it comes out, so each cell counts at the delay
    # of the cells behind it.
    set cells [delay_chain $load_pins]
    set delays {}
    foreach cell $cells {
      lappend delays [expr {[midway_arrival ss_func [get_pins $cell/Y]] - [midway_arrival ss_func [get_pins $cell/A]]}]
    }
    set inner [lrange $delays 1 end]
    if {[llength $inner]} {
      set saving [expr {[tcl::mathop::+ {*}$inner] / [llength $inner]}]
      dict lappend observed [get_property [get_cells [lindex $cells 1]] ref_name] $saving
    } else {
      set saving [expr {0.6 * [tcl::mathop::+ 0 {*}$delays]}]
    }
    set chain [lmap cell $cells {list $cell $saving}]
    set removable [tcl::mathop::+ 0 {*}[lmap entry $chain {lindex $entry 1}]]
    dict set plans $name [list $arrival $chain]
    set natural_latest [expr {max($natural_latest, $arrival - $removable)}]
  }
  set target $natural_latest
  dict for {master delays} $observed {
    if {[info exists step($master)]} {
      set step($master) [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  }
  set removed {}
  set added {}
  dict for {name plan} $plans {
    lassign $plan arrival chain
    set taken 0
    foreach entry $chain {
      lassign $entry cell delay
      if {abs($arrival - $delay - $target) >= abs($arrival - $target)} break
      lappend removed $cell
      incr taken
      set arrival [expr {$arrival - $delay}]
    }
    # the partitions' pins lie 50 um from their tap, so they take the stronger cell of the tree stage
    set gap [expr {$target - $arrival}]
    set cells {}
    set coarse [expr {[string match partitions* $name] ? $partition_cell : $coarse_cell}]
    set fine [expr {[string match partitions* $name] ? $partition_cell : $fine_cell}]
    while {$gap > $step($coarse) - $trim_tolerance} {
      lappend cells $coarse
      set gap [expr {$gap - $step($coarse)}]
    }
    while {$gap > $step($fine) / 2.0 + 1.0} {
      lappend cells $fine
      set gap [expr {$gap - $step($fine)}]
    }
    if {[llength $cells]} {
      dict set added $name $cells
    }
    puts [format "eco: clock group %-50s at %.1f ps against %.1f ps, %d of %d cells out, %d in" $name \
      [lindex $plan 0] $target $taken [llength $chain] [llength $cells]]
  }
  puts [format "eco: clock round %d, target %.1f ps, %d delay cells out, %d groups get cells" $round $target \
    [llength $removed] [dict size $added]]
  if {![llength $removed] && ![dict size $added]} break

  apply_clock_edits $round $removed $added $groups
}
report_top_clock_sinks ss_func $reports/eco_clock.txt

report_scenes
unset_dont_use [get_lib_cells $hold_cells]
repair_extracted_timing 3 10 2 $rcx_rules M2 M7

# partition clocks moved toward the side with setup to spare
# The broadcast from the lane registers into the partitions is the longest path of the top, and it is longest into
# the outer columns, while the partitions' outputs into the spine keep slack. A column whose partitions are short of
# setup on their inputs, and would still be less short on their outputs with their clock one buffer later, gets that
# buffer, and the repair runs again.
extract_for_timing $rcx_rules $build_dir/eco.spef
read_top_constraints
set groups [clock_groups]
set added {}
dict for {name group} $groups {
  if {![regexp {^partitions(\d+)$} $name -> column]} continue
  set cells [get_cells "u_part[expr {2 * $column}] u_part[expr {2 * $column + 1}]"]
  set into [get_property [lindex [find_timing_paths -scenes ss_func -path_delay max -to $cells] 0] slack]
  set out_of [get_property [lindex [find_timing_paths -scenes ss_func -path_delay max -from $cells] 0] slack]
  set later [expr {min($into + $step($partition_cell), $out_of - $step($partition_cell))}]
  puts [format "eco: column %d partitions, setup %.1f ps into them and %.1f ps out of them" $column $into $out_of]
  if {$into < 0 && $later > min($into, $out_of)} {
    dict set added $name [list $partition_cell]
  }
}
if {[dict size $added]} {
  puts "eco: partition clocks one buffer later in [dict keys $added]"
  apply_clock_edits shift {} $added $groups
  report_top_clock_sinks ss_func $reports/eco_clock.txt
  repair_extracted_timing 3 10 2 $rcx_rules M2 M7
}

# clock gates whose enables miss
# A clock gate whose enable misses gets its clock one buffer later. Its registers then stay inside the groups'
# spread, and the repair below takes what that costs their paths. Only the new buffers move, so the other cells keep
# their routes.
set skew_cell BUFx2_ASAP7_75t_SL
set late_slack 15
extract_for_timing $rcx_rules $build_dir/eco.spef
set skewed {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $late_slack] {
  set data [$end pin]
  set inst [$data instance]
  if {$inst eq "NULL" || [get_property $data direction] ne "input"} {
    continue
  }
  set name [get_full_name $inst]
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  if {[string match ICG* [get_property [get_lib_cells -of_objects [get_cells $name]] name]]
      && [get_property $data slack_max] < 0} {
    dict set skewed $name $clock_pin
  }
}
puts "eco: [dict size $skewed] clock gates get their clock one buffer later"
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
  extract_for_timing $rcx_rules $build_dir/eco.spef
  read_top_constraints
  report_scenes
}

# hold and setup once more, after the skew buffers, with the router's closing steps for the narrow misses that are
# left: late nets that go round are shortened, and late registers' clocks are moved
unset_dont_use [get_lib_cells $hold_cells]
repair_extracted_timing 3 10 2 $rcx_rules M2 M7 1
extract_for_timing $rcx_rules $build_dir/eco.spef
read_top_constraints
global_connect
check_placement

# super low threshold cells back to low threshold where the paths through them keep their slack
# The repairs above reach for super low threshold cells first, and the top holds at most a quarter of them. The
# flavours share their layouts' outlines and pins, so the swap needs no new placement or routing.
extract_for_timing $rcx_rules $build_dir/eco.spef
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

# drawn trunk width back, and trunk nets that the router took up routed again at it
set moved {}
dict for {name shapes} $trunk_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[wire_shapes $net] ne $shapes} {
    lappend moved $net
  }
}
foreach layer_rule [$trunk_rule getLayerRules] {
  set name [[$layer_rule getLayer] getName]
  if {[dict exists $trunk_widths $name]} {
    lassign [dict get $trunk_widths $name] width spacing
    $layer_rule setWidth $width
    $layer_rule setSpacing $spacing
  }
}
puts "eco: [llength $moved] trunk nets routed again at the drawn width"
if {[llength $moved]} {
  global_route -start_incremental
  foreach net $moved {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# router faults left by the rounds above are routed again, up to four times, each time with the nets around them
# taken up in a wider reach
for {set pass 0} {$pass < 4} {incr pass} {
  detailed_route -check_only -output_drc $reports/eco_check.rpt
  if {[file size $reports/eco_check.rpt] == 0} break
  reroute_violations $reports/eco_check.rpt $pass
}

save_stage eco
