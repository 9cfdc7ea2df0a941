read_db $::env(ODB)

# each layer in use is blocked over the whole die
write_abstract_lef -bloat_occupied_layers $::env(LEF)
