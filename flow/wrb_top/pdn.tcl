source flow/common/settings.tcl
source flow/common/setup.tcl

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# mesh fed on a 40 um grid, with rails and straps in the spine
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.0 -offset 5.0
# M8 and M9 at the layers' widest, each net every 10 um on M8 and every 20 um on M9; the feed points take the
# crossings on the 40 um grid
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# cut pitches above M6 keep the via arrays to the kit's spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 stubs from the mesh onto the partition supply pins on M6
# The south row's halo reaches past the die edge, so that no piece of the spine's M7 straps is left in the margin
# below it. Those pieces sat beside the warp pins on M7 and broke corner spacing there.
foreach {orient halo} {R0 {0 6 0 0} MX {0 0 0 0}} {
  define_pdn_grid -name partitions_$orient -macro -cells wrb_part -orient $orient -halo $halo
  add_pdn_stripe -grid partitions_$orient -layer M7 -width 0.544 -pitch 10.0 -offset 2.5
  add_pdn_connect -grid partitions_$orient -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partitions_$orient -layers {M7 M8} -cut_pitch 0.078
}

pdngen

# every partition supply pin must lie under an M7 stub of its net, or its share of the current has no way up
set block [ord::get_db_block]
set unreached 0
set reached 0
foreach net_name {VDD VSS} {
  set stubs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        dict lappend stubs [expr {[$box xMin] / 10000}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wrb_part"} continue
    set frame [$inst getBBox]
    set orient [$inst getOrient]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [expr {[$frame xMin] + [$box xMin]}]
        set x1 [expr {[$frame xMin] + [$box xMax]}]
        switch $orient {
          R0 {lassign [list [expr {[$frame yMin] + [$box yMin]}] [expr {[$frame yMin] + [$box yMax]}]] y0 y1}
          MX {lassign [list [expr {[$frame yMax] - [$box yMax]}] [expr {[$frame yMax] - [$box yMin]}]] y0 y1}
          default {error "[$inst getName] stands in $orient, not R0 or MX"}
        }
        set found 0
        foreach bucket [list [expr {$x0 / 10000 - 1}] [expr {$x0 / 10000}]] {
          if {![dict exists $stubs $bucket]} continue
          foreach stub [dict get $stubs $bucket] {
            lassign $stub sx0 sy0 sx1 sy1
            if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
              set found 1
              break
            }
          }
          if {$found} break
        }
        incr [expr {$found ? "reached" : "unreached"}]
      }
    }
  }
}
puts "pdn: $reached partition supply pins under a stub of their net, $unreached not"
if {$unreached} {
  error "$unreached partition supply pins have no M7 stub of their net above them"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
