# Release 1.3: the 1.2 function at 1.2 GHz. The constraints of 1.0 with the
# period of the 1.3 limits and port budgets that keep 1.0's split of each
# period between the top and the block (inbound 45% in and 50% out, force
# port 40% out and 50% in; the reset and the functional-mode scan ports at
# half the period, scan_en at a fifth).

# clk
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% each way and
# their setup times 10% more.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Functional mode holds scan_en low. Layout sets SCAN_EN_FREE so that repair
# also sees the shift paths, which the shift mode times at sign-off.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  # scan_en is 0 in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 250 [current_design]

# Port delays count from the mean clock arrival at the registers, not from an
# ideal clock, so that the neighbours' balanced insertion delay is honoured.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The reset is synchronous to clk and meets a single flop at the west edge, so
# it is given half the period.
set_input_delay {*}$outside -max 417 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# inbound port
set_input_delay {*}$outside -max 375 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$outside -max 417 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# force port
set_output_delay {*}$outside -max 333 [get_ports {force_data[*] force_valid}]
set_output_delay {*}$outside -min 0 [get_ports {force_data[*] force_valid}]
set_input_delay {*}$outside -max 417 [get_ports force_ready]
set_input_delay {*}$outside -min 0 [get_ports force_ready]

# scan ports, idle in this mode
set_input_delay {*}$outside -max 167 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 417 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 417 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
