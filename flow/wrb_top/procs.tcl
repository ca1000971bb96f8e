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
