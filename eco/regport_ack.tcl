source flow/common/settings.tcl
source flow/common/setup.tcl
source flow/wrb_top/procs.tcl

read_db $::env(FROZEN_DIR)/final.odb
read_top_scenes
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# objects of the register port in the frozen layout
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}
set request [find_inst {u_regport.request$_DFF_P_}]
set request_d [pin_net $request D]
set request_n [pin_net $request QN]
set reg_ack [[$block findBTerm reg_ack] getNet]

# reg_req after its port buffer, as the request flop's input takes it
set reg_req_port [[$block findBTerm reg_req] getNet]
set reg_req ""
foreach iterm [$reg_req_port getITerms] {
  if {[$iterm isInputSignal]} {
    set reg_req [pin_net [$iterm getInst] Y]
  }
}
if {$reg_req eq ""} {
  error "eco: reg_req has no port buffer"
}

# scan successor of the request flop in the register clock's chain
set frozen_chains $::env(FROZEN_DIR)/reports/scan_chains_reg_clk.txt
set source [open $frozen_chains]
set chain_lines [split [string trimright [read $source] \n] \n]
close $source
set position [lsearch -exact $chain_lines "0 [$request getName]"]
if {$position < 0 || $position + 1 >= [llength $chain_lines]} {
  error "eco: [$request getName] has no successor in $frozen_chains"
}
set successor_line [lindex $chain_lines [expr {$position + 1}]]
set successor [find_inst [string range $successor_line [expr {[string first " " $successor_line] + 1}] end]]
set successor_in [pin_net $successor SI]

# room beside the request flop
# Only the fillers in a window around the request flop are taken out, so every other cell keeps its place and name.
set dbu [$block getDbUnitsPerMicron]
lassign [$request getLocation] request_x request_y
set window [expr {6 * $dbu}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $request_x) <= $window && abs($y - $request_y) <= $window} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed fillers taken out around [$request getName]"

global_route -start_incremental

# acknowledged flop and the new request logic
#   acknowledged <= reg_req & (acknowledged | reg_ack)
#   request      <= old request input & (request | ~acknowledged)
# The flop is a scan twin like every other register, and joins the register clock's chain behind the request flop.
# Its data input takes reg_req through a hold buffer, as the request flop's does.
set db [ord::get_db]
proc new_inst {master name} {
  global db block request_x request_y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $request_x $request_y
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}
set acknowledged [new_inst SDFHx1_ASAP7_75t_R {u_regport.acknowledged$_SDFF_PP0_}]
set acknowledged_invert [new_inst INVx1_ASAP7_75t_R eco_acknowledged_inv]
set acknowledged_next [new_inst OA21x2_ASAP7_75t_R eco_acknowledged_next]
set acknowledged_hold [new_inst HB1xp67_ASAP7_75t_R eco_acknowledged_hold]
set request_invert [new_inst INVx1_ASAP7_75t_R eco_request_inv]
set request_next [new_inst OA21x2_ASAP7_75t_R eco_request_next]

set acknowledged_n [new_net eco_acknowledged_n]
set acknowledged_q [new_net eco_acknowledged]
set acknowledged_d [new_net eco_acknowledged_d]
set acknowledged_held [new_net eco_acknowledged_held]
set request_q [new_net eco_request]
set request_next_d [new_net eco_request_d]

[$acknowledged findITerm CLK] connect [pin_net $request CLK]
[$acknowledged findITerm SE] connect [pin_net $request SE]
[$acknowledged findITerm SI] connect $successor_in
[$acknowledged findITerm QN] connect $acknowledged_n
[$acknowledged findITerm D] connect $acknowledged_held
[$acknowledged_hold findITerm A] connect $acknowledged_d
[$acknowledged_hold findITerm Y] connect $acknowledged_held
[$acknowledged_invert findITerm A] connect $acknowledged_n
[$acknowledged_invert findITerm Y] connect $acknowledged_q
[$acknowledged_next findITerm A1] connect $reg_ack
[$acknowledged_next findITerm A2] connect $acknowledged_q
[$acknowledged_next findITerm B] connect $reg_req
[$acknowledged_next findITerm Y] connect $acknowledged_d

[$request_invert findITerm A] connect $request_n
[$request_invert findITerm Y] connect $request_q
[$request_next findITerm A1] connect $request_q
[$request_next findITerm A2] connect $acknowledged_n
[$request_next findITerm B] connect $request_d
[$request_next findITerm Y] connect $request_next_d
[$request findITerm D] disconnect
[$request findITerm D] connect $request_next_d

[$successor findITerm SI] disconnect
[$successor findITerm SI] connect $acknowledged_n
global_connect

# the new cells go to the nearest free sites, every other cell stays where it is
set added [list $acknowledged $acknowledged_invert $acknowledged_next $acknowledged_hold $request_invert $request_next]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# routes of every net whose pins changed
set touched [list $request_d $request_n $reg_ack $reg_req $successor_in [pin_net $request CLK] [pin_net $request SE] \
  $acknowledged_n $acknowledged_q $acknowledged_d $acknowledged_held $request_q $request_next_d]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement -prefix ECO_FILLER_ $fill_cells
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# router faults, if any, routed again with the nets that they name
for {set pass 0} {$pass < 3} {incr pass} {
  detailed_route -check_only -output_drc $reports/eco_check.rpt
  if {[file size $reports/eco_check.rpt] == 0} {
    break
  }
  set nets {}
  set report [open $reports/eco_check.rpt]
  while {[gets $report line] >= 0} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $report
  puts "eco: pass $pass routes [dict size $nets] nets again: [dict keys $nets]"
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# timing of the changed register port paths on extracted wires
extract_for_timing $rcx_rules $build_dir/eco.spef
read_top_constraints
report_scenes
set endpoints [list [get_pins {u_regport.acknowledged$_SDFF_PP0_/D}] [get_pins {u_regport.request$_DFF_P_/D}] \
  [get_pins {u_regport.acknowledged$_SDFF_PP0_/SI}] [get_pins [$successor getName]/SI]]
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay min -to $endpoints -group_path_count 4 -digits 1 > $reports/eco_hold_$name.txt
  report_checks -scenes $name -path_delay max -to $endpoints -group_path_count 4 -digits 1 > $reports/eco_setup_$name.txt
}
foreach pin $endpoints {
  puts "eco: [get_full_name $pin] setup [get_property $pin slack_max] hold [get_property $pin slack_min]"
}

# the register clock's chain with the new flop behind the request flop
file copy -force $::env(FROZEN_DIR)/reports/scan_chains_clk.txt $reports/scan_chains_clk.txt
set target [open $reports/scan_chains_reg_clk.txt w]
puts $target [join [linsert $chain_lines [expr {$position + 1}] "0 [$acknowledged getName]"] \n]
close $target

save_stage eco
