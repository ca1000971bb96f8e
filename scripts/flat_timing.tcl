# Flat timing of the top with every partition placed in it, for one corner and one mode per session. The session
# writes raw figures to FLAT_OUT, and scripts/flat_timing.py turns them into the report.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT_ERROR $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FLAT_ERROR cannot read $path"
    exit 1
  }
  return $path
}

set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]
set out_path [need FLAT_OUT]
set part_cell [need FLAT_PART_CELL]
set macro_cell [need FLAT_MACRO_CELL]

# libraries and netlists
# The router needs the physical views to link, and keeps the hierarchy only when asked.
set router [expr {[info exists ::env(FLAT_LEF)] && $::env(FLAT_LEF) ne ""}]
if {$router} {
  foreach file $::env(FLAT_LEF) {
    read_lef [need_file $file]
  }
}
foreach file [need FLAT_LIBERTY] {
  read_liberty [need_file $file]
}
read_verilog [need_file [need FLAT_TOP_NETLIST]]
read_verilog [need_file [need FLAT_PART_NETLIST]]
set link [expr {$router ? [list link_design -hier [need FLAT_TOP]] : [list link_design [need FLAT_TOP]]}]
if {[catch $link message]} {
  puts "FLAT_ERROR link failed: $message"
  exit 1
}

# The router names each placement's module apart (wrb_part, wrb_part_u_part1 and so on).
set instances {}
foreach cell [get_cells -filter "ref_name =~ ${part_cell}*"] {
  set name [get_full_name $cell]
  if {[string first / $name] < 0} {
    lappend instances $name
  }
}
set instances [lsort -dictionary $instances]
if {![llength $instances]} {
  puts "FLAT_ERROR no instance of $part_cell in the top"
  exit 1
}

# parasitics, the partition's once for each instance
# They are read before the constraints, because the port budgets are taken from the propagated clock arrival.
puts "FLAT_STEP parasitics [clock seconds]"
read_spef [need_file [need FLAT_TOP_SPEF]]
set part_spef [need_file [need FLAT_PART_SPEF]]
foreach instance $instances {
  read_spef -path $instance $part_spef
}

puts "FLAT_STEP constraints [clock seconds]"
set clock_tree_built 1
read_sdc [need_file [need FLAT_SDC]]
set_propagated_clock [all_clocks]

# The top's port budgets refer to the mean clock arrival at the top's own registers, as in the top's sign-off. The
# register nearest that mean becomes the reference, and the constraints are read again with it.
proc midway_arrival {pin clock_name} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock_name \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}
set reference_lines {}
set port_reference {}
foreach clock_name {clk reg_clk} {
  if {![llength [get_clocks -quiet $clock_name]]} continue
  set arrivals {}
  set untimed 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string first / [get_full_name $cell]] >= 0 || [string match ICG* [get_property $cell ref_name]]} continue
    set arrival [midway_arrival $pin $clock_name]
    if {$arrival eq ""} {
      incr untimed
      continue
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  if {![dict size $arrivals]} {
    puts "FLAT_ERROR no top register with a $clock_name arrival"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap {pin arrival} $arrivals {list $pin [expr {abs($arrival - $mean)}]}]] 0 0]
  dict set port_reference $clock_name $nearest
  lappend reference_lines "reference $clock_name [dict size $arrivals] $untimed $mean $nearest [dict get $arrivals $nearest]"
}
read_sdc [need_file [need FLAT_SDC]]
set_propagated_clock [all_clocks]

puts "FLAT_STEP figures [clock seconds]"
set out [open $out_path w]
puts $out "session $corner $mode"
puts $out "instances [llength $instances] $instances"
foreach line $reference_lines {
  puts $out $line
}

# parasitic annotation
# Drivers on no net or without loads, such as unused macro outputs, are counted apart from unannotated nets.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts [dict create unannotated 0 open 0 partial 0]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found \d+ partially} $name]} {
    set section partial
    continue
  }
  if {$name eq "" || $section eq ""} continue
  if {$section eq "partial"} {
    dict incr counts partial
    puts $out "partial_pin $name"
    continue
  }
  set pin [get_pins -quiet $name]
  set loads 0
  if {[llength $pin] == 1 && [set net [$pin net]] ne "NULL" && $net ne ""} {
    set leaves [$net connected_pin_iterator]
    while {[$leaves has_next]} {
      set leaf [$leaves next]
      if {![$leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
        incr loads
      }
    }
    $leaves finish
  }
  if {$loads} {
    dict incr counts unannotated
    puts $out "unannotated_pin $name"
  } else {
    dict incr counts open
  }
}
dict for {key count} $counts {
  puts $out "annotation $key $count"
}

# whole-design slack
foreach {check side} {setup max hold min} {
  puts $out "slack $check [sta::worst_slack -$side] [sta::total_negative_slack -$side]"
}

# clock arrival at register and macro clock pins, by clock
# Macro pins are listed apart from the flops, so the macro's own sequential arcs do not count them twice.
set macro_instances [get_cells -hierarchical -filter "ref_name == $macro_cell"]
set macro_names {}
foreach cell $macro_instances {
  dict set macro_names [get_full_name $cell] 1
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $macro_names [get_full_name [$pin instance]]]} continue
    puts $out "flop $clock_name $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
}
foreach cell $macro_instances {
  foreach pin_name {rclk wclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
    if {![llength $pin]} {
      puts "FLAT_ERROR [get_full_name $cell] has no pin $pin_name"
      exit 1
    }
    puts $out "macro [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
}

# clock distribution of the top: entry, trunk, branches, taps and the branch buffers
foreach cell [get_cells -quiet clock_*] {
  set pin [get_pins -quiet [get_full_name $cell]/Y]
  set input [get_pins -quiet [get_full_name $cell]/A]
  if {[llength $pin] != 1 || [llength $input] != 1} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  set driver_name [expr {[llength $driver] == 1 ? [get_full_name [$driver instance]] : "none"}]
  puts $out "clocknode [get_full_name $cell] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $driver_name"
}

# Partition ports are hierarchical pins without a timing vertex. The clock pin is timed at the leaf pins that its net
# reaches inside the partition. A data input takes the worst hold slack of those leaf pins, and an output the worst
# of the leaf pins that it reaches in the top, since every path through them crosses the port.
foreach instance $instances {
  foreach port [get_pins $instance/*] {
    set direction [get_property $port direction]
    set inside {}
    set outside {}
    set net [$port net]
    if {$net eq "NULL" || $net eq ""} {
      puts $out "port $instance [get_name $port] $direction 0 open"
      continue
    }
    set leaves [$net connected_pin_iterator]
    while {[$leaves has_next]} {
      set leaf [$leaves next]
      if {[$leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
      if {[string first "$instance/" [get_full_name $leaf]] == 0} {
        lappend inside $leaf
      } else {
        lappend outside $leaf
      }
    }
    $leaves finish
    set loads [expr {$direction eq "input" ? $inside : $outside}]
    if {[get_name $port] eq "clk"} {
      foreach leaf $inside {
        puts $out "partclk $instance [get_full_name $leaf] [get_property $leaf arrival_min_rise] [get_property $leaf arrival_max_rise]"
      }
      continue
    }
    set worst ""
    foreach leaf $loads {
      set slack [get_property $leaf slack_min]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      set worst none
    }
    puts $out "port $instance [get_name $port] $direction [llength $loads] $worst"
  }
}

puts $out "end"
close $out
puts "FLAT_DONE $corner $mode"
