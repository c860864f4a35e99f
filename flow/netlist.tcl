read_db $::env(NETLIST_DB)

# Taps and fill carry no logic, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
