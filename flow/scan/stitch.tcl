# Scan chains by location, for the scan flops of one clock port. The flops are cut into strips from west to east,
# one chain a strip, and each strip is walked down its west half and up its east half, so that both ends of a
# chain lie near the pins. SDFH has only QN, so every flop inverts the shifted data.

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# functional readers of a net, looking through buffers and inverters
proc net_readers {net} {
  set readers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend readers {*}[net_readers [$output getNet]]
      }
    } else {
      lappend readers $iterm
    }
  }
  return $readers
}

# A flop whose output goes only to the data pin of one other flop is a synchronizer's stage (or a plain shift
# stage), and stays next to that flop in the chain: a chain may never take its output elsewhere.
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set readers [net_readers $net]
  if {[llength $readers] != 1} {
    return ""
  }
  set reader [lindex $readers 0]
  if {[[$reader getMTerm] getName] ne "D" || ![string match SDFH* [[[$reader getInst] getMaster] getName]]} {
    return ""
  }
  return [$reader getInst]
}

proc stitch_scan_chains {clock_port in_ports out_ports limit report} {
  set block [ord::get_db_block]

  # scan flops of the clock, bound into units that keep synchronizer stages together
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq $clock_port} {
      dict set flops [$inst getName] $inst
    }
  }
  set next {}
  set bound {}
  dict for {name inst} $flops {
    set successor [scan_successor $inst]
    if {$successor ne "" && [dict exists $flops [$successor getName]] && $successor ne $inst} {
      dict set next $name $successor
      dict set bound [$successor getName] 1
    }
  }
  set units {}
  set covered {}
  dict for {name inst} $flops {
    if {[dict exists $bound $name]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $next [[lindex $unit end] getName]] && [llength $unit] <= [dict size $flops]} {
      lappend unit [dict get $next [[lindex $unit end] getName]]
    }
    lassign [[lindex $unit 0] getLocation] x y
    lappend units [list $x $y $unit]
    foreach inst $unit {
      dict set covered [$inst getName] 1
    }
  }

  # flops in a ring of such stages have no head: each of them stands alone
  dict for {name inst} $flops {
    if {![dict exists $covered $name]} {
      lassign [$inst getLocation] x y
      lappend units [list $x $y [list $inst]]
    }
  }

  # strips of equal size from west to east
  set chains [llength $in_ports]
  set total [dict size $flops]
  if {$total > $chains * $limit} {
    error "scan: $total flops of $clock_port do not fit $chains chains of $limit"
  }
  set units [lsort -integer -index 0 $units]
  set strips {}
  set strip {}
  set count 0
  foreach unit $units {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ([llength $strips] + 1) * $total / double($chains) && [llength $strips] < $chains - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  # order in each strip: down the west half, up the east half, in bands of four rows
  set band 1080
  set chain 0
  set lengths {}
  set listing [open $report w]
  foreach strip $strips {
    set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
    set down {}
    set up {}
    foreach unit $strip {
      lassign $unit x y
      set row [expr {$y / $band}]
      set step [expr {$row % 2 ? -$x : $x}]
      if {$x < $middle} {
        lappend down [list [expr {-$row}] $step $unit]
      } else {
        lappend up [list $row $step $unit]
      }
    }
    set order {}
    foreach entry [concat [lsort -integer -index 0 [lsort -integer -index 1 $down]] \
                          [lsort -integer -index 0 [lsort -integer -index 1 $up]]] {
      lappend order {*}[lindex $entry 2 2]
    }

    # scan_in, through the chain, to scan_out
    set in_term [$block findBTerm [lindex $in_ports $chain]]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
      puts $listing "$chain [$inst getName]"
    }
    connect_scan_out [$block findBTerm [lindex $out_ports $chain]] $previous
    lappend lengths [llength $order]
    incr chain
  }
  close $listing
  puts "scan: $total flops of $clock_port in $chain chains of [join $lengths {, }]"
  return $lengths
}

# The port was tied low in the RTL: its buffer now takes the chain, or the port joins the chain's last net.
proc connect_scan_out {out_term last} {
  set port_net [$out_term getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^BUFx} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $last
      remove_unread_ties $tie_net
      return
    }
    if {[regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  $out_term connect $last
  if {[llength [$port_net getITerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
}

proc remove_unread_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
