source $::env(SETTINGS)
read_db $::env(NETLIST_DB)

# Taps and fill have no function and no model, so they stay out of the netlist.
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(NETLIST_OUT)
