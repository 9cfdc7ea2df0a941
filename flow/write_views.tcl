foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# parasitics from the platform's extraction rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# The port delays refer to the register nearest the clock's mean arrival, so
# the constraints are read once the tree and its parasitics are in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name nbe_$::env(CORNER) -cell_name nbe $::env(LIB)
