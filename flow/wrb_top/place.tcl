source flow/common/settings.tcl
source flow/common/setup.tcl
source flow/wrb_top/procs.tcl
source flow/scan/swap.tcl
source flow/scan/stitch.tcl

# scan flops in before timing is loaded, as in the partition
read_db $build_dir/pdn.odb
swap_scan_flops scan_en
global_connect
read_timing_views SS
read_liberty $::env(PART_LIB)

# The partition's timing model was written with scan_en held low, so the case analysis that reaches its pins
# changes nothing inside it, and the warning about it is silenced.
suppress_message STA 3793
read_constraints wrb_top
check_constraints

# The scan enable and test mode are held low, as in the functional mode of sign-off. Timed against their port
# budget at this period they cannot close, since the partition's own scan enable tree takes 860 ps, and in shift
# the period is ten times longer. Their nets still get trees for slew and load.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Partition control nets run on M4 to M7, and the buffers put on them keep the layers. On the kit's average wire
# the scan, done and lane valid paths across half the spine missed by 50 to 100 ps. The payload, slot and
# position broadcast stays free, because M4 and M6 at the spine's centre cannot take it as well.
set names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" &&
        ![regexp {^(ln_data|ln_slot|ln_pos|rd_data)} [[$iterm getMTerm] getName]]} {
      dict set names [$net getName] 1
    }
  }
}
set control_nets [get_nets [dict keys $names]]
puts "place: [llength $control_nets] partition control nets on M4-M7"
keep_nets_on_layers M4-M7 $control_nets

# Routability swells cells where routes crowd. A density of 0.5 keeps the admission and release logic compact,
# which left about 700 fewer tracks over capacity at the spine's centre than 0.35 did.
# Repeaters and a first round of setup repair are kept off super low threshold cells, and a second round may use them
# for what is still late. With them allowed from the start, setup repair put 44,000 of them on the broadcast's
# repeaters, and 38% of the top's cells were super low threshold.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
global_placement -timing_driven -routability_driven -density 0.5

# ingress lanes in bands across the spine's height
# A lane's broadcast nets run along the spine from its head flops. Left where the placer puts them, every lane sits
# under the return pins at the spine's upper edge, and the trunks of all 2,176 nets overfill that half. Each lane's
# registers, with the gates that drive only them, are moved into a band of their own, keeping their order in the
# spine. Regions for the placer instead spread every lane along its band and broke timing by over a nanosecond.
set core [$block getCoreArea]
set spine_bottom [$core yMax]
set spine_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
  set spine_top [expr {max($spine_top, [$box yMax])}]
}
set lanes [llength [get_ports ret_valid*]]
set band_height [expr {double($spine_top - $spine_bottom) / $lanes}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ingress\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    continue
  }
  set members [list $inst]
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    foreach iterm [[$data getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$driver getMaster] isBlock] && [llength [[$iterm getNet] getITerms]] == 2} {
        lappend members $driver
      }
    }
  }
  set bottom [expr {$spine_top - ($lane + 1) * $band_height}]
  foreach member $members {
    lassign [$member getLocation] x y
    set y [expr {round($bottom + double($y - $spine_bottom) / ($spine_top - $spine_bottom) * $band_height)}]
    $member setLocation $x $y
    incr moved
  }
}
puts "place: $moved ingress cells moved into $lanes bands of [format %.2f [expr {$band_height / [$block getDbUnitsPerMicron]}]] um"

# top chains by location: one per core chain port that no partition takes, the last on the register clock
set scan_in {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend scan_in [list $chain [$bterm getName]]
    }
  }
}
set scan_in [lmap entry [lsort -integer -index 0 $scan_in] {lindex $entry 1}]
set scan_out [lmap name $scan_in {string map {scan_in scan_out} $name}]
file mkdir $build_dir/reports
stitch_scan_chains clk [lrange $scan_in 0 end-1] [lrange $scan_out 0 end-1] $scan_chain_limit \
  $build_dir/reports/scan_chains_clk.txt
stitch_scan_chains reg_clk [lrange $scan_in end end] [lrange $scan_out end end] $scan_chain_limit \
  $build_dir/reports/scan_chains_reg_clk.txt

# scan ports at the west end reach chains across the whole spine
set names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend names [[$bterm getNet] getName]
  }
}
keep_nets_on_layers M4-M7 [get_nets $names]

# a buffer behind every input port that reaches logic
# Ports that load only buffers or registers are left as they are, since buffering all 2,300 inputs cost setup at the
# return pins. The register port's address and write data feed its decoder directly otherwise.
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential] && ![string match BUF* [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_[regsub -all {\W} [$bterm getName] _]
    lappend buffered [$bterm getName]
  }
}
puts "place: [llength $buffered] input ports buffered: $buffered"

# Later repairs take out buffers that they did not place, so these are kept by name.
set_dont_touch [get_cells port_buffer_*]

# slew, load and long wires, then setup at the slow corner with ideal clocks
estimate_parasitics -placement
repair_design -case_ports

# The repeaters of each lane's broadcast go into the lane's band, so that the nets' runs along the spine stay
# there too. The repeater trees of the timer are drawn to the partition pins at the spine's edges otherwise.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ingress\.g_lane\\?\[(\d+)\\?\]\.head_} [$inst getName] -> lane]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set bottom [expr {$spine_top - ($lane + 1) * $band_height}]
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [[$load getMaster] getName]]} {
        lassign [$load getLocation] x y
        set y [expr {round($bottom + double($y - $spine_bottom) / ($spine_top - $spine_bottom) * $band_height)}]
        $load setLocation $x $y
        incr moved
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
}
puts "place: $moved broadcast repeaters moved into the bands"
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies

# placed timing at the slow corner, clocks ideal
estimate_parasitics -placement
set report $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 3
report_wns -digits 3
report_design_area

# worst setup path of each class, the first rule that matches "start end" naming the class
set path_classes {
  admission_to_ln_valid   {^\S+ u_part\d+/ln_valid}
  broadcast               {^\S+ u_part\d+/(ln_data|ln_slot|ln_pos|ln_load)}
  notify_to_partitions    {^\S+ u_part\d+/cn_}
  pick_to_read_request    {^\S+ u_part\d+/rd_}
  scan_into_partitions    {^\S+ u_part\d+/scan_}
  reset_into_partitions   {^\S+ u_part\d+/rst_n}
  done_to_pick            {^u_part\d+/done}
  read_data_to_warp       {^u_part\d+/rd_}
  scan_out_of_partitions  {^u_part\d+/scan_out}
  return_pins_to_ingress  {^ret_}
  notify_pins             {^call_}
  warp_to_pins            { warp_}
  ready_to_pins           { ret_ready}
  scan_ports              {^scan_| scan_}
  admission_occupancy     { u_admit\.occupancy}
  ingress                 {^u_ingress\S* u_ingress}
  other                   {.}
}
set classes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  foreach {class rule} $path_classes {
    if {[regexp $rule "$start $end"]} {
      break
    }
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 $slack $start $end]
  }
  lassign [dict get $classes $class] failing tns worst worst_start worst_end
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
  }
  if {$slack < $worst} {
    lassign [list $slack $start $end] worst worst_start worst_end
  }
  dict set classes $class [list $failing $tns $worst $worst_start $worst_end]
}
set report [open $build_dir/reports/place_classes.rpt w]
puts $report "class failing tns_ps worst_ps start end (ends within 50 ps)"
foreach row [lsort -real -index 3 [lmap {class entry} $classes {list $class {*}$entry}]] {
  puts $report [format "%-24s %6d %10.1f %8.1f %s %s" {*}$row]
}
close $report

# static drop of the spine's own cells, fed on the 40 um grid
# The kit gives M8 and M9 no resistance. The partition views carry no power, so their current is left out here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40 -bump_size 2 -bump_interval 1
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS
}

save_stage place
save_stage_def place
