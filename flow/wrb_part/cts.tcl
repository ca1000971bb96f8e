source flow/common/settings.tcl
source flow/common/setup.tcl

read_stage detail_place SS
read_constraints wrb_part

# clock gates in the flavour of the tree's buffers, since each one is a stage of the tree
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$clock_gate_flavour]
  }
}

# One tree from the clock pin reaches the flops, the clock gates and the macro clock pins. The tree builder balances
# the macro pins with the flops here, so they are left on the net and not hung on the tree afterwards.
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]
detailed_placement
check_placement
check_supplies

# insertion delay and skew at the slow corner, on placement wires
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_sinks [lindex [sta::scenes] 0] $reports/cts_clock.txt
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt

# scan enable tree
set enable_loads 0
set enable_nets 0
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  incr enable_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[$iterm isInputSignal]} {
      incr enable_loads
    }
  }
}
puts "scan enable: $enable_loads loads on $enable_nets nets"

save_stage cts
