# Release 1.2 keeps the outline of 1.0 (specification, section Floorplan):
# die 247.212 x 179.280 um and a core 2.16 um inside it. The 1.0 rule would
# size a new outline from the 1.2 netlist, whose clock gates add area.
set ::env(DIE_AREA) "0 0 247.212 179.280"
set ::env(CORE_AREA) "2.160 2.160 245.052 177.120"
puts "Outline: core 242.892 x 174.960 um and die 247.212 x 179.280 um, those of release 1.0"
