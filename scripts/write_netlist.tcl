source flow/common/settings.tcl

# placed database to a netlist without supplies and cells that have no logic
read_db $::env(DATABASE)
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST)
