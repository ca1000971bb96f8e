source flow/common/settings.tcl
source flow/common/setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set part_cell $::env(PART_CELL)
set macro_cell $::env(MACRO_CELL)

read_db $::env(DATABASE)
read_timing_views $corner
if {[info exists ::env(PART_LIB)]} {
  read_liberty [string map [list _SS.lib _$corner.lib] $::env(PART_LIB)]
}

# parasitics ahead of the constraints, whose port budgets follow the propagated clock
read_spef $::env(SPEF)
set ::clock_tree_built 1
suppress_message STA 3793
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire length by layer, from the routed wire of a net
proc wire_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$step == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last $point
    }
  }
  return $lengths
}

# names as the netlist writes them, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc format_layers {lengths} {
  set words {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend words [format "%s %.1f" $layer [expr {double([dict get $lengths $layer]) / $::dbu}]]
  }
  return [expr {[llength $words] ? [join $words ", "] : "unrouted"}]
}

# output of a cell that passes the clock on: buffers, inverters, delay cells and the clock gates' CLK input
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" ? [$inst findITerm GCLK] : "none"}]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        return $out
      }
    }
  }
  return ""
}

# Walk every clock from its port. A sink's group is the clock gate nearest above it, or else the driver of the last
# net above it that carries the first non-default rule met from the port (the trunk's), or else the port.
set sinks {}
set cells {}
set nets {}
set gates {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set pending [list [list [$bterm getNet] 0 [$bterm getName] [$bterm getName] ""]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net stage group driver trunk_rule
      set rule [$net getNonDefaultRule]
      set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
      if {$trunk_rule eq ""} {
        set trunk_rule $rule
      }
      if {$rule ne "" && $rule eq $trunk_rule && ![dict exists $gates $group]} {
        set group $driver
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set output [tree_output $iterm]
        if {$output eq "none"} {
          continue
        }
        if {$output ne ""} {
          dict set cells [$inst getName] [list $clock_name [expr {$stage + 1}] [$master getName]]
          set next_group $group
          if {[string match ICG* [$master getName]]} {
            set next_group [$inst getName]
            dict set gates $next_group 1
          }
          if {[$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$stage + 1}] $next_group [$inst getName] $trunk_rule]
          }
        } elseif {[$master getName] eq $part_cell} {
          dict set sinks $pin [list $clock_name partition $stage $group]
        } elseif {[$master getName] eq $macro_cell} {
          dict set sinks $pin [list $clock_name macro $stage $group]
        } else {
          dict set sinks $pin [list $clock_name [expr {[$iterm isClocked] ? "flop" : "other"}] $stage $group]
        }
      }
      dict set nets [$net getName] [list $clock_name $stage $driver $rule $loads [wire_layers $net]]
    }
  }
}

# midway and late arrival of the rising edge at each sink
proc arrival {pin} {
  set pin [get_pins $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    return {}
  }
  return [list [expr {($early + $late) / 2}] $late]
}

proc spread {values} {
  if {![llength $values]} {
    return "     -        -        -"
  }
  return [format "%8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set out [open $::env(OUT) w]
puts $out "$level at $corner, functional mode, on [file tail $::env(SPEF)]"
puts $out ""
puts $out "Arrival of the rising edge from the clock port, midway between early and late, in ps. Late is the latest"
puts $out "late arrival. Skew is the spread of the midway arrivals over the flops and macro clock pins of a clock."

# insertion delay and skew by clock and kind of sink
set untimed {}
set by_kind {}
set by_group {}
dict for {pin entry} $sinks {
  lassign $entry clock_name kind stage group
  set times [arrival $pin]
  if {![llength $times]} {
    lappend untimed $pin
    continue
  }
  lassign $times middle late
  dict lappend by_kind [list $clock_name $kind] [list $middle $late $pin $stage]
  dict lappend by_group [list $clock_name $group] $middle
}
puts $out ""
puts $out [format "%-8s %-10s %7s %8s %8s %8s %8s %7s  %s" clock sinks pins min mean max late stages latest]
foreach key [lsort [dict keys $by_kind]] {
  set rows [dict get $by_kind $key]
  set middles [lmap row $rows {lindex $row 0}]
  set stages [lmap row $rows {lindex $row 3}]
  set latest [lindex [lsort -real -decreasing -index 1 $rows] 0]
  puts $out [format "%-8s %-10s %7d %s %8.1f %3d-%-3d  %s" {*}$key [llength $rows] [spread $middles] [lindex $latest 1] \
    [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages] [plain [lindex $latest 2]]]
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set middles {}
  foreach kind {flop macro} {
    if {[dict exists $by_kind [list $clock_name $kind]]} {
      lappend middles {*}[lmap row [dict get $by_kind [list $clock_name $kind]] {lindex $row 0}]
    }
  }
  if {[llength $middles]} {
    puts $out [format "skew %s: %.1f ps over %d flop and macro clock pins" $clock_name \
      [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] [llength $middles]]
  }
}
puts $out [string trim "sinks without an arrival: [llength $untimed] [lmap pin [lrange $untimed 0 5] {plain $pin}]"]

# slew on the tree, at the sinks and at every other pin of a clock net
set worst_sink {0 none}
set worst_tree {0 none}
dict for {name entry} $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    if {[dict exists $sinks $pin_name]} {
      if {$slew > [lindex $worst_sink 0]} {
        set worst_sink [list $slew $pin_name]
      }
    } elseif {$slew > [lindex $worst_tree 0]} {
      set worst_tree [list $slew $pin_name]
    }
  }
}
puts $out [format "clock slew: %.1f ps at a sink (%s), %.1f ps at a tree pin (%s)" [lindex $worst_sink 0] \
  [plain [lindex $worst_sink 1]] [lindex $worst_tree 0] [plain [lindex $worst_tree 1]]]

# groups: the registers behind each clock gate, and those hung from each tap or from the port
puts $out ""
puts $out [format "%-8s %-60s %6s %8s %8s %8s" clock group sinks min mean max]
foreach key [lsort -dictionary [dict keys $by_group]] {
  set middles [dict get $by_group $key]
  lassign $key clock_name group
  puts $out [format "%-8s %-60s %6d %s" $clock_name [plain $group] [llength $middles] [spread $middles]]
}

# the timer's own latency, with the early and late derates
with_output_to_variable text {report_clock_latency -digits 1}
puts $out "\n$text"
close $out

# tree structure, written once
if {![info exists ::env(TREE_OUT)]} {
  exit
}
set out [open $::env(TREE_OUT) w]
puts $out "$level clock tree"
puts $out ""
puts $out "A cell at stage n has n - 1 tree cells between its input and the clock port. Wire lengths are in um."

# cells by stage
set stages {}
dict for {name entry} $cells {
  lassign $entry clock_name stage master
  dict update stages [list $clock_name $stage] counts {
    dict incr counts $master
  }
}
puts $out ""
puts $out [format "%-8s %5s  %s" clock stage cells]
foreach key [lsort -dictionary [dict keys $stages]] {
  set words {}
  dict for {master count} [dict get $stages $key] {
    lappend words "$count $master"
  }
  puts $out [format "%-8s %5d  %s" {*}$key [join [lsort -dictionary $words] ", "]]
}

# nets with a non-default rule, one a line, and the other nets by stage
puts $out ""
puts $out [format "%-8s %5s %-28s %-22s %-14s %5s  %s" clock stage driver cell rule loads layers]
set default_nets {}
set order [lmap name [dict keys $nets] {list $name {*}[lrange [dict get $nets $name] 0 1]}]
foreach row [lsort -index 1 [lsort -integer -index 2 [lsort -dictionary -index 0 $order]]] {
  set name [lindex $row 0]
  lassign [dict get $nets $name] clock_name stage driver rule loads lengths
  if {$rule eq ""} {
    dict update default_nets [list $clock_name $stage] summary {
      if {![info exists summary]} {
        set summary [list 0 0 {}]
      }
      lassign $summary count load_count layer_lengths
      dict for {layer length} $lengths {
        dict incr layer_lengths $layer $length
      }
      set summary [list [incr count] [incr load_count $loads] $layer_lengths]
    }
    continue
  }
  set cell [expr {[dict exists $cells $driver] ? [lindex [dict get $cells $driver] 2] : "port"}]
  puts $out [format "%-8s %5d %-28s %-22s %-14s %5d  %s" $clock_name $stage [plain $driver] $cell $rule $loads \
    [format_layers $lengths]]
}
puts $out ""
puts $out [format "%-8s %5s %6s %6s  %s" clock stage nets loads "layers, default rule"]
foreach key [lsort -dictionary [dict keys $default_nets]] {
  lassign [dict get $default_nets $key] count loads lengths
  puts $out [format "%-8s %5d %6d %6d  %s" {*}$key $count $loads [format_layers $lengths]]
}

# clock gates, with the stage of their clock input and the sinks behind them
set gate_sinks {}
dict for {pin entry} $sinks {
  set group [lindex $entry 3]
  if {[dict exists $gates $group]} {
    dict incr gate_sinks $group
  }
}
puts $out ""
puts $out [format "%-8s %5s %-20s %6s  %s" clock stage gate sinks instance]
foreach name [lsort -dictionary [dict keys $gates]] {
  lassign [dict get $cells $name] clock_name stage master
  set count [expr {[dict exists $gate_sinks $name] ? [dict get $gate_sinks $name] : 0}]
  puts $out [format "%-8s %5d %-20s %6d  %s" $clock_name $stage $master $count [plain $name]]
}
puts $out "clock gates: [dict size $gates]\n"
close $out
