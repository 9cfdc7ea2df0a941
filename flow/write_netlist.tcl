read_db $::env(ODB)

# taps, fill and decaps carry no logic
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(NETLIST)
