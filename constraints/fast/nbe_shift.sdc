# Release 1.3, mode shift: as 1.0, with the functional ports held to their
# 1.3 budgets.

# clk
create_clock -name clk -period 10000 [get_ports clk]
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

# scan_en is 1 throughout shift
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 250 [current_design]

# Port delays count from the mean clock arrival at the registers, not from an
# ideal clock, so that the neighbours' balanced insertion delay is honoured.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 167 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# functional ports, held to their functional budgets
set_input_delay {*}$outside -max 417 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 375 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$outside -max 417 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]
set_output_delay {*}$outside -max 333 [get_ports {force_data[*] force_valid}]
set_output_delay {*}$outside -min 0 [get_ports {force_data[*] force_valid}]
set_input_delay {*}$outside -max 417 [get_ports force_ready]
set_input_delay {*}$outside -min 0 [get_ports force_ready]
