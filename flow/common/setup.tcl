set build_dir $::env(BUILD_DIR)

proc read_views {corner} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_timing_views $corner
}

proc read_timing_views {corner} {
  global liberty
  foreach file $liberty($corner) {
    read_liberty $file
  }
}

proc read_stage {name corner} {
  global build_dir
  read_db $build_dir/$name.odb
  read_timing_views $corner
}

# The scan enable and test mode are left free, so that shift paths are timed and repaired at the functional
# period, which is tighter than the shift period. The sign-off modes hold both by case analysis.
proc read_constraints {level {sdc ""}} {
  global rc_tcl dont_use
  if {$sdc eq ""} {
    set sdc constraints/${level}_func.sdc
  }
  with_output_to_variable messages {read_sdc $sdc}
  puts -nonewline $messages
  if {[string match *WARNING* $messages]} {
    error "$sdc does not read cleanly"
  }
  foreach name {scan_en test_mode} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      unset_case_analysis $port
    }
  }
  source $rc_tcl
  set_dont_use $dont_use
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc save_stage_def {name} {
  global build_dir
  write_def $build_dir/$name.def
}

proc check_constraints {} {
  with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
  if {[string length [string trim $unconstrained]]} {
    puts $unconstrained
    error "unconstrained endpoints"
  }
}

proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# Both modes at the slow and the fast corner, a scene each, once the clock tree is built. The functional mode holds
# the scan enable low as sign-off does. The shift mode leaves it free, because a clock gate whose test enable is held
# high passes no rising edge in the timer and its registers would go untimed. Paths from the scan enable are cut
# there instead, since sign-off holds it high.
proc read_scenes {level} {
  global liberty rc_tcl dont_use
  set ::clock_tree_built 1
  set loaded {}
  foreach corner {SS FF} {
    foreach file $liberty($corner) {
      if {![dict exists $loaded $file]} {
        read_liberty $file
        dict set loaded $file 1
      }
    }
  }
  foreach mode {func shift} {
    set_mode $mode
  }
  foreach corner {SS FF} {
    foreach mode {func shift} {
      define_scene [string tolower $corner]_$mode -mode $mode -liberty $liberty($corner)
    }
  }
  foreach mode {func shift} {
    # Two warnings come from the scenes and not the file: commands without a scene take the mode's first, and the
    # fast library has arcs of XOR gates that the slow one lacks, which are passed by.
    set sdc constraints/${level}_$mode.sdc
    with_output_to_variable messages {read_sdc -mode $mode $sdc}
    puts -nonewline $messages
    foreach line [split $messages \n] {
      if {[string match *WARNING* $line] && ![regexp {STA-(1556|1122)} $line]} {
        error "$sdc does not read cleanly"
      }
    }
  }
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_mode func
  source $rc_tcl
  set_dont_use $dont_use
}

proc report_scenes {} {
  foreach scene [sta::scenes] {
    set figures [list [$scene name]]
    foreach side {max min} {
      lappend figures $side \
        [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]] \
        [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    puts "scene: $figures"
  }
}

# clock arrival at every register and macro clock pin, midway between early and late, by kind of sink
proc report_clock_sinks {scene file} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] [list flop $pin]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {rclk wclk} {
        dict set pins "[$inst getName]/$name" [list macro [get_pins "[$inst getName]/$name"]]
      }
    }
  }
  set arrivals {}
  dict for {name entry} $pins {
    lassign $entry kind pin
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no rising clock arrival at $name"
    }
    dict lappend arrivals $kind [list [expr {($early + $late) / 2}] $late $name]
  }
  set report [open $file w]
  set all {}
  dict for {kind rows} $arrivals {
    set middles [lmap row $rows {lindex $row 0}]
    set lates [lmap row $rows {lindex $row 1}]
    lappend all {*}$middles
    set line [format "%-6s %5d pins  arrival min %6.1f mean %6.1f max %6.1f  latest %6.1f ps" $kind [llength $rows] \
      [tcl::mathfunc::min {*}$middles] [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
      [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::max {*}$lates]]
    puts $report $line
    puts "clock $scene: $line"
  }
  set line [format "skew over flops and macro pins %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts $report $line
  puts "clock $scene: $line"
  puts $report "\npin arrival latest"
  dict for {kind rows} $arrivals {
    foreach row [lsort -real -index 0 $rows] {
      lassign $row middle late name
      puts $report [format "%s %.1f %.1f" $name $middle $late]
    }
  }
  close $report
}

# cells that only fill rows or tie wells
proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Hold repair names the buffers that it adds hold*, and it also turns port buffers into delay cells, which serve
# nothing else here: both count as hold buffers.
proc report_area_figures {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set physical_area 0.0
  set macro_area 0.0
  set hold 0
  set hold_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_physical $master]} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
      if {[string match hold* [$inst getName]] || [string match HB*xp67_* [$master getName]]} {
        incr hold
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set report [open $file w]
  foreach line [list \
    [format "standard cells %d, %.1f um2" $cells $cell_area] \
    [format "macros %.1f um2, taps and fill %.1f um2, core %.1f um2" $macro_area $physical_area $core_area] \
    [format "utilization %.1f%% of the core (standard cells and macros)" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    [format "hold buffers %d, %.1f um2, %.2f%% of standard cell area" $hold $hold_area [expr {100 * $hold_area / $cell_area}]] \
    [format "SLVT cells %d, %.2f%% of standard cells" $slvt [expr {100.0 * $slvt / $cells}]]] {
    puts $report $line
    puts "area: $line"
  }
  close $report
}
