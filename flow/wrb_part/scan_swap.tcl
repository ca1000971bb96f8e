source flow/common/settings.tcl
source flow/common/setup.tcl
source flow/scan/swap.tcl

read_db $build_dir/power.odb

swap_scan_flops scan_en
global_connect

save_stage scan_swap
