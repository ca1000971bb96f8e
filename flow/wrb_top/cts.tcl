source flow/common/settings.tcl
source flow/common/setup.tcl
source flow/wrb_top/procs.tcl

read_stage place SS
read_liberty $::env(PART_LIB)
suppress_message STA 3793
read_constraints wrb_top
set_case_analysis 0 [get_ports {scan_en test_mode}]

# tree cells and wires
# The tree takes super low threshold cells, as in the partition, since a stage of the top's tree costs 40 to 55 ps at
# the slow corner in low threshold cells. They are a few hundred of the top's cells.
set top_clock_flavour SL
set entry_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx24_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_SL
set gates_buffer BUFx16f_ASAP7_75t_SL
# Trunk wires are 0.16 um wide, the first width of the kit's table above the minimum. Routed and extracted at the
# slow corner, a chain of these buffers took 19 ps for each 100 um at 200 um hops, against 34 ps at 100 um hops on
# wires of twice the minimum width (scripts/trunk_curve.tcl, runs/clock-insertion.rst). Longer hops gain less than a
# picosecond and raise the slew past 45 ps.
set trunk_step 215
set trunk_layers M6-M7
set top_clock_wire_layers {M5 M6}
set trunk_ndr_width {M6:M7 0.16}
set trunk_ndr_spacing {M6:M7 0.064}
# The smallest buffers drove the gates' and leaves' first stages at 55 to 62 ps with slews up to 85 ps.
set top_clock_buffers [lmap cell {BUFx8 BUFx12f BUFx16f BUFx24} {set cell ${cell}_ASAP7_75t_SL}]
set top_cluster_size 32
set top_cluster_diameter 60
set clock_delay_buffer BUFx4_ASAP7_75t_R
set partition_delay_buffer BUFx12f_ASAP7_75t_SL
set clock_delay_step 35
set clock_trim_buffer BUFx2_ASAP7_75t_SL
set clock_trim_step 12
set clock_delay_limit 16

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# clock gates in the flavour of the tree
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$top_clock_flavour]
  }
}

# spine rows and columns
set spine_bottom [$die yMax]
set spine_top [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
  set spine_top [expr {max($spine_top, [$box yMax])}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set columns {}
foreach inst [$block getInsts] {
  if {[regexp {^u_part(\d+)$} [$inst getName] -> index] && $index % 2 == 0} {
    set box [$inst getBBox]
    dict set columns [expr {$index / 2}] [list [$box xMin] [$box xMax]]
  }
}

proc column_of {x} {
  set best 0
  set distance inf
  dict for {column span} $::columns {
    lassign $span left right
    set d [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$d < $distance} {
      set distance $d
      set best $column
    }
  }
  return $best
}

# Clock gates whose registers lie in several columns get a copy in each further column, on the same enable, so that
# no gate's tree spans more than one column. Each copy stands at its registers' centre. With gate_cluster_limit above
# zero, a column's share of more than that many registers is split along the spine into clusters with a copy each.
# Clusters of 130 made 62 copies in place of 38 and raised the tree's target from 546 to 565 ps, with setup at
# -96.9 ps after global route against +21.1 ps (runs/clock-insertion.rst), so columns are not split.
set gate_cluster_limit 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set by_column {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    dict lappend by_column [column_of $x] [list $x $iterm]
  }
  set clusters {}
  dict for {column loads} $by_column {
    set count 1
    if {$gate_cluster_limit > 0} {
      set count [expr {int(ceil([llength $loads] / double($gate_cluster_limit)))}]
    }
    set loads [lsort -integer -index 0 $loads]
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * [llength $loads] / $count}]
      set last [expr {($k + 1) * [llength $loads] / $count - 1}]
      set name [expr {$count > 1 ? "column${column}_$k" : "column$column"}]
      lappend clusters $name $column [lmap load [lrange $loads $first $last] {lindex $load 1}]
    }
  }
  if {[llength $clusters] < 6} continue
  lassign [$inst getLocation] gate_x gate_y
  set home_column [column_of $gate_x]
  set home ""
  foreach {name column loads} $clusters {
    if {$column == $home_column && $home eq ""} {
      set home $name
    }
  }
  if {$home eq ""} {
    set home [lindex $clusters 0]
  }
  foreach {name column loads} $clusters {
    if {$name eq $home} continue
    set copy_name "[$inst getName]_$name"
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${copy_name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {round($sum_x / [llength $loads])}]
    set y [expr {min(max(round($sum_y / [llength $loads]), $spine_bottom), $spine_top - 1000)}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
puts "clock: $gate_copies clock gate copies, one for each further column or cluster of a gate's registers"

# trunk and taps by script
# Each buffer is placed at a point of the plan and legalized with the rest. The trunk runs from the spine's east end to
# its centre, then splits into two branches of equal length to the quarter points and from there to the column taps.
# Each fork has a buffer for each way, since one buffer driving both ways took 80 to 106 ps a hop against 59.
set clock_net [[$block findBTerm clk] getNet]
set trunk_nets {}

proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets $net
  return $net
}

# sinks of the core clock before the trunk is built
set partition_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
puts "clock: [llength $partition_pins] partition clock pins, [llength $top_sinks] top sinks"

# a run of trunk buffers from one point of the spine's middle line to another, the last one at the end point
proc add_trunk_run {name from to input_net {last ""}} {
  set steps [expr {max(1, int(ceil(abs(double($to - $from)) / ($::trunk_step * $::dbu))))}]
  set net $input_net
  for {set i 1} {$i <= $steps} {incr i} {
    set x [expr {$from + ($to - $from) * $i / $steps}]
    set buffer_name [expr {$i == $steps && $last ne "" ? $last : "$name$i"}]
    set net [add_clock_buffer $buffer_name $::trunk_buffer $x $::spine_middle $net]
  }
  return $net
}

# the net that feeds the last buffer of a run, for a fork with a buffer for each way
proc add_trunk_feed {name from to input_net} {
  set steps [expr {max(1, int(ceil(abs(double($to - $from)) / ($::trunk_step * $::dbu))))}]
  if {$steps == 1} {
    return $input_net
  }
  set end [expr {$from + ($to - $from) * ($steps - 1) / $steps}]
  return [add_trunk_run $name $from $end $input_net]
}

set east [expr {[lindex [dict get $columns 3] 1] - 4 * $dbu}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set quarter(left) [expr {([lindex [dict get $columns 0] 0] + [lindex [dict get $columns 1] 1]) / 2}]
set quarter(right) [expr {([lindex [dict get $columns 2] 0] + [lindex [dict get $columns 3] 1]) / 2}]

# The clock pin's driver is weak, so the first buffer sits at the spine's corner nearest the pin, and the pin's
# wire down the east margin takes the trunk's wide rule.
set net [add_clock_buffer clock_entry $entry_buffer $east [expr {$spine_top - 2 * $dbu}] $clock_net]
set net [add_clock_buffer clock_trunk0 $trunk_buffer $east $spine_middle $net]
set centre_feed [add_trunk_feed clock_trunk $east $centre $net]
foreach side {left right} {
  set centre_net($side) [add_clock_buffer clock_${side}_centre $trunk_buffer $centre $spine_middle $centre_feed]
  set quarter_feed($side) [add_trunk_feed clock_${side}_branch $centre $quarter($side) $centre_net($side)]
}
dict for {column span} $columns {
  lassign $span left right
  set side [expr {$column < 2 ? "left" : "right"}]
  set branch_x($column) [expr {($left + $right) / 2}]
  set quarter_net($column) [add_clock_buffer clock_quarter$column $trunk_buffer $quarter($side) $spine_middle \
    $quarter_feed($side)]
  set tap_net($column) [add_clock_buffer clock_tap$column $tap_buffer $branch_x($column) $spine_middle \
    $quarter_net($column)]
}

# Partition clock pins hang on their column's tap. The clock gates of a column and the other top registers get a
# branch each from the tap, and the tree builder makes the trees below the branches and behind the gates.
foreach iterm $partition_pins {
  set column [column_of [[[$iterm getInst] getBBox] xMin]]
  $iterm disconnect
  $iterm connect $tap_net($column)
}
set branch_nets {}
foreach iterm $top_sinks {
  lassign [$iterm getAvgXY] ok x y
  set column [column_of $x]
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "leaf"}]
  if {![dict exists $branch_nets $kind$column]} {
    dict set branch_nets $kind$column \
      [add_clock_buffer clock_$kind$column [set ${kind}_buffer] $branch_x($column) $spine_middle $tap_net($column)]
  }
  $iterm disconnect
  $iterm connect [dict get $branch_nets $kind$column]
}

# wide, spaced wires on the trunk and taps
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net [concat [list $clock_net] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_nets_on_layers $trunk_layers [get_nets [lmap net [concat [list $clock_net] $trunk_nets] {$net getName}]]
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# leaf trees, the trees behind the clock gates, and the register port clock
set tree_nets [lmap {name net} $branch_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
set_wire_rc -clock -layers $top_clock_wire_layers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $top_clock_buffers -clk_nets $tree_nets -sink_clustering_size $top_cluster_size \
  -sink_clustering_max_diameter $top_cluster_diameter -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
detailed_placement

# The top registers behind each branch are delayed to the mean arrival of the column's partition registers, which
# lies the partition's own insertion delay behind its clock pin. A buffer at a time goes in front of the branch.
set partition_insertion 0
set report [open $::env(PART_CLOCK_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^flop\s+\d+ pins\s+arrival min\s+\S+ mean\s+(\S+)} $line -> mean]} {
    set partition_insertion $mean
  }
}
close $report
if {$partition_insertion <= 0} {
  error "no mean flop arrival in $::env(PART_CLOCK_REPORT)"
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -digits 2 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

# Every group of registers is brought up to the latest group's mean arrival: the partitions' registers of a column,
# which lie the partition's own insertion delay behind its clock pins, the free top registers of each column, and the
# registers behind each clock gate. The gates' trees differ in size and spread, so each gate is a group of its own, and
# its delay cells go in front of its clock pin. Delay cells go in as many at a time as the gap needs, then the arrivals
# are measured again.
proc add_delay {pins name cell x y} {
  global block
  set count 0
  while {[$block findInst clock_delay_${name}_$count] ne "NULL"} {
    incr count
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list [um $x] [um $y]] \
    -buffer_name clock_delay_${name}_$count -net_name clock_delay_${name}_$count
}

proc group_arrival {name} {
  global groups
  lassign [dict get $groups $name] pins offset
  return [expr {[mean_arrival $pins] + $offset}]
}

# groups: registers, offset, pins that the delay cells drive, cell, place
set groups {}
dict for {column span} $columns {
  set pins [get_pins "u_part[expr {2 * $column}]/clk u_part[expr {2 * $column + 1}]/clk"]
  dict set groups partitions$column \
    [list $pins $partition_insertion $pins $partition_delay_buffer [list $branch_x($column) $spine_middle]]
}
dict for {name net} $branch_nets {
  if {[string match leaf* $name]} {
    regexp {(\d+)$} $name -> column
    dict set groups $name [list [registers_below $net] 0 [get_pins clock_$name/A] $clock_delay_buffer \
      [list $branch_x($column) $spine_middle]]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    continue
  }
  dict set groups gate_[regsub -all {\W+} [$inst getName] _] [list $registers 0 \
    [get_pins "[$inst getName]/CLK"] $clock_delay_buffer [$inst getLocation]]
}

estimate_parasitics -placement
set arrivals {}
foreach name [dict keys $groups] {
  dict set arrivals $name [group_arrival $name]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set added {}
set pending {}
proc added_cells {name} {
  return [expr {[dict exists $::added $name] ? [dict get $::added $name] : 0}]
}
# One delay cell a group at a time, measured after each round: the first cell in front of a gate adds about half of
# what later ones do, so no step can be foretold. A large cell goes in while the gap exceeds its last step, then a small
# one while the gap exceeds half of its step, since a cell too many cannot be taken back.
set last_step {}
foreach round [lrepeat 16 x] {
  set changed 0
  dict for {name group} $groups {
    lassign $group registers offset load_pins cell place
    set gap [expr {$target - [dict get $arrivals $name]}]
    if {[added_cells $name] >= $clock_delay_limit} {
      continue
    }
    set coarse [expr {[dict exists $last_step $name,coarse] ? [dict get $last_step $name,coarse] : $clock_delay_step}]
    set fine [expr {[dict exists $last_step $name,fine] ? [dict get $last_step $name,fine] : $clock_trim_step}]
    if {[string match partitions* $name]} {
      set coarse [expr {$coarse / 2.0}]
      set fine inf
    } else {
      set coarse [expr {max($coarse, $clock_delay_step)}]
    }
    if {$gap >= $coarse} {
      set kind coarse
    } elseif {$gap >= $fine / 2.0} {
      set kind fine
      set cell $clock_trim_buffer
    } else {
      continue
    }
    add_delay $load_pins $name $cell {*}$place
    dict incr added $name
    dict set pending $name $kind
    set changed 1
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  dict for {name kind} $pending {
    set before [dict get $arrivals $name]
    dict set arrivals $name [group_arrival $name]
    dict set last_step $name,$kind [expr {max(2.0, [dict get $arrivals $name] - $before)}]
  }
  set pending {}
}
set spread [list [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
dict for {name group} $groups {
  puts [format "clock: %-40s %5d registers at %.1f ps against %.1f ps, %d delay cells" $name \
    [llength [lindex $group 0]] [dict get $arrivals $name] $target [added_cells $name]]
}
puts [format "clock: %d groups from %.1f to %.1f ps, target %.1f ps" [dict size $groups] {*}$spread $target]
detailed_placement
check_placement
check_supplies

# insertion delay and skew at the slow corner, on placement wires
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_top_clock_sinks [lindex [sta::scenes] 0] $reports/cts_clock.txt
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt

save_stage cts
