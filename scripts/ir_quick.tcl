source flow/common/settings.tcl
source flow/common/setup.tcl

set out_dir $::env(OUT_DIR)
set net_name $::env(NET)
file mkdir $out_dir

# a DEF for the sign-off command's own analysis engine, which cannot read the flow's database
if {[string match *.def $::env(DATABASE)]} {
  read_views TT
  read_lef $::env(PART_LEF)
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
  read_timing_views TT
}
read_liberty $::env(PART_LIB)
read_sdc constraints/wrb_top_func.sdc

# sheet resistance in ohm per square and cut resistance in ohm, from the kit's extraction rules for M1 to M7;
# the kit leaves M8 and M9 without, so they take M7's
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(LAYER_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

set block [ord::get_db_block]
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {set_pdnsim_net_voltage -net [$net getName] -voltage 0.7}
    GROUND {set_pdnsim_net_voltage -net [$net getName] -voltage 0}
  }
}
# partitions at their own sign-off power, the spine's cells at what timing gives them with default activity
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wrb_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PART_MW) * 1e-3}]
  }
}

# feed points as the only pins of the net, 2 um square on M9
set net [$block findNet $net_name]
set layer [$tech findLayer M9]
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $term]
set units [$block getDbUnitsPerMicron]
set feeds [open $::env(FEEDS)]
foreach line [split [read $feeds] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line x y
  odb::dbBox_create $pin $layer [expr {round(($x - 1) * $units)}] [expr {round(($y - 1) * $units)}] \
    [expr {round(($x + 1) * $units)}] [expr {round(($y + 1) * $units)}]
}
close $feeds
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv
# The resistor list is all that the path breakdown reads. This analysis engine stops writing at the sinks of a
# hardened block, after the resistors, so a stop there is reported and not fatal.
if {[info exists ::env(SPICE)] && $::env(SPICE)} {
  if {[catch {write_pg_spice -net $net_name $out_dir/$net_name.sp} message]} {
    puts "ir_quick: the grid netlist stops after its resistors ($message)"
  }
}
