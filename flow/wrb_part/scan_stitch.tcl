source flow/common/settings.tcl
source flow/common/setup.tcl
source flow/scan/stitch.tcl

read_db $build_dir/global_place.odb

# one chain for each scan port pair, all on the core clock
set scan_in {}
set scan_out {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend scan_in [list $chain [$bterm getName]]
  }
}
set scan_in [lmap entry [lsort -integer -index 0 $scan_in] {lindex $entry 1}]
set scan_out [lmap name $scan_in {string map {scan_in scan_out} $name}]
file mkdir $build_dir/reports
stitch_scan_chains clk $scan_in $scan_out $scan_chain_limit $build_dir/reports/scan_chains.txt

save_stage scan_stitch
