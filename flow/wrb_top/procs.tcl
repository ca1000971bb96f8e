source tools/router.tcl

# clock arrival at the top's registers of each clock and at the partition clock pins, midway between early and late
proc report_top_clock_sinks {scene file} {
  set rows {}
  foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock_pins -clock $clock] {
      dict lappend rows "$clock flops" [list $pin $clock]
    }
  }
  foreach pin [get_pins u_part*/clk] {
    dict lappend rows "partition pins" [list $pin clk]
  }
  set report [open $file w]
  set listing {}
  dict for {kind entries} $rows {
    set middles {}
    foreach entry $entries {
      lassign $entry pin clock
      with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
      }
      set middle [expr {($early + $late) / 2}]
      lappend middles $middle
      lappend listing [format "%s %.1f %.1f" [get_full_name $pin] $middle $late]
    }
    set line [format "%-15s %5d pins  arrival min %6.1f mean %6.1f max %6.1f ps" $kind [llength $middles] \
      [tcl::mathfunc::min {*}$middles] [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
      [tcl::mathfunc::max {*}$middles]]
    puts $report $line
    puts "clock $scene: $line"
  }
  puts $report "\npin arrival latest"
  puts $report [join $listing \n]
  close $report
}

# both modes at the slow and the fast corner, with the partition's timing view of each corner
proc read_top_scenes {} {
  global liberty
  set slow $::env(PART_LIB)
  lappend liberty(SS) $slow
  lappend liberty(FF) [string map {_SS.lib _FF.lib} $slow]
  suppress_message STA 3793
  read_scenes wrb_top
}

# mean clock arrival over pins in one scene, midway between early and late
proc mean_arrival_at {scene pins} {
  set total 0.0
  foreach pin $pins {
    set command [list report_arrival -scene $scene -digits 2 $pin]
    with_output_to_variable text $command
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

# mean flop arrival inside the partition, from its own clock report
proc partition_insertion {} {
  set insertion 0
  set report [open $::env(PART_CLOCK_REPORT)]
  while {[gets $report line] >= 0} {
    regexp {^flop\s+\d+ pins\s+arrival min\s+\S+ mean\s+(\S+)} $line -> insertion
  }
  close $report
  if {$insertion <= 0} {
    error "no mean flop arrival in $::env(PART_CLOCK_REPORT)"
  }
  return $insertion
}

# port budgets measured again on extracted wires
# The constraints put the port budgets at the registers' mean clock arrival as it stands when they are read. Read
# with estimated wires, that reference sits about 5 ps early on the routed top, so routed stages read them again.
proc read_top_constraints {} {
  foreach mode {func shift} {
    set_mode $mode
    read_sdc -mode $mode constraints/wrb_top_$mode.sdc
  }
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_mode func
}

# register clock pins below a net, through the tree's buffers and the clock gates
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$iterm isClocked]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Clock groups of the routed top: the two partitions of each column, counted at the partition's mean flop arrival
# behind their clock pins, the free top registers of each column, and the registers behind each clock gate. Each
# entry holds the registers, the offset, the pins in front of which delay cells go, and the cells' place.
proc clock_groups {} {
  set block [ord::get_db_block]
  set insertion [partition_insertion]
  set groups {}
  for {set column 0} {[$block findInst clock_tap$column] ne "NULL"} {incr column} {
    set tap [$block findInst clock_tap$column]
    set pins [get_pins "u_part[expr {2 * $column}]/clk u_part[expr {2 * $column + 1}]/clk"]
    dict set groups partitions$column [list $pins $insertion $pins [$tap getLocation]]
    set leaf [$block findInst clock_leaf$column]
    if {$leaf ne "NULL"} {
      dict set groups leaf$column [list [registers_below [[$leaf findITerm Y] getNet]] 0 [get_pins clock_leaf$column/A] \
        [$leaf getLocation]]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    dict set groups gate_[regsub -all {\W+} [$inst getName] _] \
      [list $registers 0 [get_pins "[$inst getName]/CLK"] [$inst getLocation]]
  }
  return $groups
}

# delay cells that drive a group's pins and nothing else, nearest the pins first
proc delay_chain {load_pins} {
  set block [ord::get_db_block]
  set chain {}
  set loads [lsort [lmap pin $load_pins {get_full_name $pin}]]
  while {1} {
    set net [get_nets -of_objects [lindex $load_pins 0]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set name [get_full_name [$driver instance]]
    if {![string match clock_delay* $name]} break
    set reached [lsort [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]]
    if {$reached ne $loads} break
    lappend chain $name
    set load_pins [get_pins $name/A]
    set loads [list [get_full_name $load_pins]]
  }
  return $chain
}

# A delay cell is taken out by joining its loads to its input net. The nets whose pins changed are returned, so that
# their wires can be routed again.
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

proc midway_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Extraction alone leaves the timing scenes without wire parasitics, so the result goes through a SPEF file.
proc extract_for_timing {rules file} {
  extract_parasitics -ext_model_file $rules
  write_spef $file
  read_spef $file
}
