# SRAM timing margin of the final block
