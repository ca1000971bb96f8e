source flow/common/settings.tcl
source flow/common/setup.tcl

read_views SS
read_verilog $netlist(wrb_part)
link_design wrb_part
read_constraints wrb_part

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the measured area, each flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> function vt] && [dict exists $scan_swap $function]} {
    set master [$db findMaster "[dict get $scan_swap $function]_ASAP7_75t_$vt"]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
set site_width 0.054
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "outline: cells $cell_area um2, macros $macro_area um2, core $core_width x $core_height um, die $die_width x $die_height um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros along the south edge in mirrored pairs, their pin sides facing a shared channel
# Positions 0 and 1 share a pair, as do 2 and 3, with bits [63:0] in the west half and [127:64] in the east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {u_sram_(\d)_(lo|hi)} [$inst getName] -> position half
    dict set macros $half $position [$inst getName]
  }
}
set macro_master [$db findMaster fakeregfile_64x64]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set m4_pitch 0.048
set macro_y [expr {$m4_pitch * ceil($core_margin / $m4_pitch)}]
set pair 0
foreach half {lo hi} {
  foreach {west east} {0 1 2 3} {
    set centre [expr {$core_margin + $core_width * (2 * $pair + 1) / 8.0}]
    set west_x [expr {$site_width * round(($centre - $macro_channel / 2 - $macro_width) / $site_width)}]
    set east_x [expr {$site_width * round(($centre + $macro_channel / 2) / $site_width)}]
    place_macro -macro_name [dict get $macros $half $west] -location [list $west_x $macro_y] -orientation MY -exact
    place_macro -macro_name [dict get $macros $half $east] -location [list $east_x $macro_y] -orientation R0 -exact
    incr pair
  }
}

# macros inside the core and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pin slots on the north edge, on every other track of the pin layers and clear of the vertical straps
set slots {}
foreach layer $pin_layers {
  set tracks [[$block findTrackGrid [[$db getTech] findLayer $layer]] getGridX]
  for {set i 0} {$i < [llength $tracks]} {incr i 2} {
    set x [expr {[lindex $tracks $i] / double($dbu)}]
    if {$x < $core_margin || $x > $die_width - $core_margin} {
      continue
    }
    if {[dict exists $straps $layer]} {
      dict with straps $layer {
        set phase [expr {fmod($x - $core_margin - $offset + $strap_guard, $pitch)}]
        if {$phase < 2 * $width + $spacing + 2 * $strap_guard} {
          continue
        }
      }
    }
    lappend slots [list $x $layer]
  }
}
set slots [lsort -real -index 0 $slots]

# pin order by bit: payload bits [63:0] of every lane with read data bits [63:0] of every position on the
# west half, bits [127:64] on the east half, and the control pins between them with the clock in the middle
proc bus {name index} {
  return "$name\[$index\]"
}

proc payload_pins {first last} {
  global lanes positions payload_bits
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend pins [bus ln_data [expr {$lane * $payload_bits + $bit}]]
    }
    for {set position 0} {$position < $positions} {incr position} {
      lappend pins [bus rd_data [expr {$position * $payload_bits + $bit}]]
    }
  }
  return $pins
}

proc bus_pins {name} {
  set pins {}
  set width [llength [get_ports $name*]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins [bus $name $bit]
  }
  return $pins
}

set lanes [llength [get_ports ln_valid*]]
set positions [llength [get_ports rd_mask*]]
set payload_bits [expr {[llength [get_ports ln_data*]] / $lanes}]
set pos_bits [expr {[llength [get_ports ln_pos*]] / $lanes}]
set slot_bits [expr {[llength [get_ports ln_slot*]] / $lanes}]

set lane_control {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_control [bus ln_valid $lane] [bus ln_load $lane]
  for {set bit 0} {$bit < $pos_bits} {incr bit} {
    lappend lane_control [bus ln_pos [expr {$lane * $pos_bits + $bit}]]
  }
  for {set bit 0} {$bit < $slot_bits} {incr bit} {
    lappend lane_control [bus ln_slot [expr {$lane * $slot_bits + $bit}]]
  }
}
set half_control [expr {[llength $lane_control] / 2}]
set control [concat \
  [lrange $lane_control 0 [expr {$half_control - 1}]] \
  cn_valid [bus_pins cn_slot] [bus_pins cn_mask] rst_n scan_en [bus_pins scan_in] \
  [bus_pins scan_out] rd_valid [bus_pins rd_slot] [bus_pins rd_mask] [bus_pins done] \
  [lrange $lane_control $half_control end]]
set control [linsert $control [expr {[llength $control] / 2}] clk]
set order [concat \
  [payload_pins 0 [expr {$payload_bits / 2 - 1}]] \
  $control \
  [payload_pins [expr {$payload_bits / 2}] [expr {$payload_bits - 1}]]]

set ports [llength [get_ports *]]
if {[llength $order] != $ports || [llength [lsort -unique $order]] != $ports} {
  error "pin order holds [llength $order] names for $ports ports"
}
if {[llength $slots] < $ports} {
  error "the north edge has [llength $slots] pin slots for $ports ports"
}

# pins spread evenly over the slots
for {set i 0} {$i < $ports} {incr i} {
  lassign [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $ports)}]] x layer
  place_pin -pin_name [lindex $order $i] -layer $layer -location [list $x $die_height] -force_to_die_boundary
}

# taps, and rows kept clear around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
