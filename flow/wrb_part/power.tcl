source flow/common/settings.tcl
source flow/common/setup.tcl

read_db $build_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} {
  dict with straps $layer {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros take their M4 supply pins from straps of their own, joined to the M6 straps above
define_pdn_grid -name macros -macro -default -halo [list $macro_halo $macro_halo]
dict with macro_straps {
  add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# supply pins where the top's stubs land on the M6 straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($supply_pin_pitch * $dbu)}]
set half_width [expr {round($supply_pin_width * $dbu / 2)}]
set die_width [[$block getDieArea] xMax]
foreach {net_name offset} $supply_pin_offsets {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      for {set x [expr {round($offset * $dbu)}]} {$x < $die_width} {incr x $pitch} {
        if {$x - $half_width < [$box xMin] || $x + $half_width > [$box xMax]} continue
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [$box getTechLayer] [expr {$x - $half_width}] [$box yMin] [expr {$x + $half_width}] [$box yMax]
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "supply pins: $pins on $net_name"
  if {$pins == 0} {
    error "no M6 strap of $net_name takes a supply pin"
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage power
