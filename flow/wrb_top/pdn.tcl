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
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 40.0 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# cut pitches above M6 keep the via arrays to the kit's spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 stubs from the mesh onto the partition supply pins on M6
define_pdn_grid -name partitions -macro -cells wrb_part
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -pitch 10.0 -offset 2.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
