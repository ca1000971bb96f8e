source flow/common/settings.tcl
source flow/common/setup.tcl

read_views SS
read_lef $::env(PART_LEF)
read_liberty $::env(PART_LIB)
read_verilog $::env(NETLIST)
link_design wrb_top
# The partition's timing model was written with scan_en held low, so the case analysis that reaches its pins
# changes nothing inside it, and the warning about it is silenced.
suppress_message STA 3793
read_constraints wrb_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

# partitions by index
set parts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_part(\d+)$} [$inst getName] -> index]} {
    dict set parts $index $inst
  }
}
if {[lsort -integer [dict keys $parts]] ne {0 1 2 3 4 5 6 7}} {
  error "expected partitions u_part0 to u_part7, found [lsort [dict keys $parts]]"
}
set part_master [[dict get $parts 0] getMaster]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]

# partitions and row ends sit on a common step of the sites and vertical tracks, so pins stay on the top's tracks
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set step [[$lib findSite $site] getWidth]
  }
}
foreach name {M3 M5 M7} {
  set step [lcm $step [[$tech findLayer $name] getPitch]]
}

# channel: widest column pitch on the track step that keeps the channel within 12 um
set max_channel [expr {12 * $dbu}]
set column_pitch [expr {($part_width + $max_channel) / $step * $step}]
set channel [expr {$column_pitch - $part_width}]

# margin: three track steps, room for the clock trunk down the east side; the spine then takes the
# height that W = 4 Wp + 3 c + 2 m, H = 2 Hp + S + 2 m and W = 3 H leave it
set margin [expr {3 * $step}]
set die_width [expr {4 * $part_width + 3 * $channel + 2 * $margin}]
set die_height [expr {round($die_width / 3.0)}]
set spine [expr {$die_height - 2 * $part_height - 2 * $margin}]
puts "floorplan: partition Wp [um $part_width] x Hp [um $part_height] um, channel c [um $channel] um, margin m [um $margin] um"
puts "floorplan: W = 4 Wp + 3 c + 2 m = [um $die_width] um, H = W / 3 = [um $die_height] um, spine S = H - 2 Hp - 2 m = [um $spine] um"

# spine tracks against the broadcast into every partition
set broadcast 0
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr broadcast
  }
}
set tracks_per_um [expr {double($dbu) / [[$tech findLayer M4] getPitch] + double($dbu) / [[$tech findLayer M6] getPitch]}]
set spine_tracks [expr {int(0.75 * $tracks_per_um * $spine / $dbu)}]
puts "floorplan: spine carries $spine_tracks tracks on M4 and M6 at 75% for $broadcast partition inputs"
if {$spine_tracks < $broadcast} {
  error "spine of [um $spine] um is too low for the broadcast"
}

# rows are cut to the spine below, so the core may take the full height
initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] 0 [um [expr {$die_width - $margin}]] [um $die_height]]
source $platform_dir/openRoad/make_tracks.tcl

# two rows of four, both facing the spine
set south_y $margin
set north_y [expr {$die_height - $margin - $part_height}]
dict for {index inst} $parts {
  set x [expr {$margin + $index / 2 * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $south_y]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $north_y]] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# keep-outs: top cells in the spine only, clear of the partition pins
set halo [expr {2 * $dbu}]
set spine_bottom [expr {$south_y + $part_height + $halo}]
set spine_top [expr {$north_y - $halo}]
dict for {index inst} $parts {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
odb::dbBlockage_create $block 0 0 $die_width $spine_bottom
odb::dbBlockage_create $block 0 $spine_top $die_width $die_height

# rows in the spine only
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

proc place_edge_pins {ports edge layers from to} {
  set die_height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $::dbu}]
  set count [llength $ports]
  set pitch [expr {($to - $from) / double($count)}]
  set i 0
  foreach port $ports {
    set along [expr {$from + ($i + 0.5) * $pitch}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $port -layer [lindex $layers [expr {$i % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr i
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# return bus over the middle half of the north edge, in the order of the partition pins that each field feeds
# Every lane is broadcast to all four columns, so its ingress flops belong halfway along the spine, and a pin
# above that point keeps the path from the pin short as well.
set lanes [llength [get_ports ret_valid*]]
set payload_bits [expr {[llength [get_ports ret_data*]] / $lanes}]
set lane_bits [expr {[llength [get_ports ret_lane*]] / $lanes}]
set slot_bits [expr {[llength [get_ports ret_slot*]] / $lanes}]
set pos_bits [expr {[llength [get_pins u_part0/ln_pos*]] / $lanes}]
set reference [dict get $parts 0]
set order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set feeds [list "ret_valid\[$lane\]" "ln_valid\[$lane\]" "ret_ready\[$lane\]" "ln_load\[$lane\]"]
  for {set bit 0} {$bit < $lane_bits} {incr bit} {
    if {$bit < $pos_bits} {
      set target "ln_pos\[[expr {$pos_bits * $lane + $bit}]\]"
    } else {
      set target "ln_valid\[$lane\]"
    }
    lappend feeds "ret_lane\[[expr {$lane_bits * $lane + $bit}]\]" $target
  }
  for {set bit 0} {$bit < $slot_bits} {incr bit} {
    set index [expr {$slot_bits * $lane + $bit}]
    lappend feeds "ret_slot\[$index\]" "ln_slot\[$index\]"
  }
  for {set bit 0} {$bit < $payload_bits} {incr bit} {
    set index [expr {$payload_bits * $lane + $bit}]
    lappend feeds "ret_data\[$index\]" "ln_data\[$index\]"
  }
  foreach {port target} $feeds {
    set box [[$reference findITerm $target] getBBox]
    lappend order [list [expr {[$box xMin] + [$box xMax]}] $port]
  }
}
set ports [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
place_edge_pins $ports north {M5 M7} [um [expr {$die_width / 4}]] [um [expr {3 * $die_width / 4}]]

# clock at the north-east corner, over the east margin
place_pin -pin_name clk -layer M7 -force_to_die_boundary \
  -location [list [um [expr {$die_width - $margin / 2}]] [um $die_height]]

# restored warp: each column's lanes above it, in the order of the partition read data pins
set positions [expr {[llength [get_ports warp_mask*]] / [dict size $parts]}]
for {set column 0} {$column < 4} {incr column} {
  set order {}
  foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set inst [dict get $parts $index]
    for {set position 0} {$position < $positions} {incr position} {
      for {set bit 0} {$bit < $payload_bits} {incr bit} {
        set box [[$inst findITerm "rd_data\[[expr {$payload_bits * $position + $bit}]\]"] getBBox]
        lappend order [list [expr {[$box xMin] + [$box xMax]}] $index \
          "warp_data\[[expr {$payload_bits * ($positions * $index + $position) + $bit}]\]"]
      }
    }
  }
  set ports {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    lappend ports [lindex $entry 2]
  }
  set x [expr {$margin + $column * $column_pitch}]
  place_edge_pins $ports south {M5 M7} [um $x] [um [expr {$x + $part_width}]]
}

# warp control in the centre channel, at the pitch of the data pins
set ports [concat warp_valid [port_names warp_slot*] [port_names warp_mask*]]
set span [expr {[llength $ports] * $part_width / [llength $order]}]
place_edge_pins $ports south {M5 M7} [um [expr {($die_width - $span) / 2}]] [um [expr {($die_width + $span) / 2}]]

# notify, register port, resets and scan at the spine's west end
set ports {}
foreach pattern {rst_n test_mode scan_en call_valid call_slot* call_mask* reg_clk reg_rst_n reg_req reg_write
  reg_addr* reg_wdata* reg_ack reg_rdata*} {
  lappend ports {*}[port_names $pattern]
}
foreach scan_in [port_names scan_in*] scan_out [port_names scan_out*] {
  lappend ports $scan_in $scan_out
}
place_edge_pins $ports west {M4 M6} [um $spine_bottom] [um $spine_top]

save_stage floorplan
