# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mc_clk -period 10000 [get_ports mc_clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks mc_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk mc_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Shift: the core reset is held inactive by the tester.
set_case_analysis 1 [get_ports rst_n]
# Shift: the register-port reset is held inactive by the tester.
set_case_analysis 1 [get_ports mc_rst_n]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set mc_edge [at_mean_arrival mc_clk]

# Functional port budgets are kept in shift, where the outside logic is no slower.

# CHANNEL CONTROLLER
set channel_inputs [get_ports {cc_pc0_* cc_pc1_*}]
set_input_delay {*}$clk_edge -min 0 $channel_inputs
set_input_delay {*}$clk_edge -max 500 $channel_inputs

# POWER MANAGER
set_input_delay {*}$clk_edge -min 0 [get_ports {pm_credit[*]}]
set_input_delay {*}$clk_edge -max 560 [get_ports {pm_credit[*]}]

# TSV DRIVERS
set tsv_outputs [get_ports {tsv_pc0_* tsv_pc1_*}]
set_output_delay {*}$clk_edge -min 0 $tsv_outputs
set_output_delay {*}$clk_edge -max 625 $tsv_outputs

# REGISTER PORT
set register_inputs [get_ports {mc_req mc_we mc_addr[*] mc_wdata[*]}]
set register_outputs [get_ports {mc_ack mc_rdata[*]}]
set_input_delay {*}$mc_edge -min 0 $register_inputs
set_input_delay {*}$mc_edge -max 2250 $register_inputs
set_output_delay {*}$mc_edge -min 0 $register_outputs
set_output_delay {*}$mc_edge -max 2250 $register_outputs

# SCAN
# The tester's scan pins have 30% of the shift period on each side: they reach
# the west edge over long base-die wires, and the chains need only one flop hop.
# scan_en is left free rather than held high, so that its tree into the SE pins
# and the clock gates' test enables is timed against this budget. Held high, it
# would also stop every rising clock edge at the clock gates in OpenSTA, which
# leaves the gated registers untimed.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_input_delay {*}$clk_edge -max 3000 $scan_inputs
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -max 3000 [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# The register port's request level enters clk through a two-flop synchronizer: bound, not timed between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_cells u_regport.request_level_reg] -to [get_cells u_regport.u_request_sync.meta_reg]
# No hold check into the request synchronizer, whose input is asynchronous to clk.
set_false_path -hold -from [get_cells u_regport.request_level_reg] -to [get_cells u_regport.u_request_sync.meta_reg]
# The done level returns to mc_clk through a two-flop synchronizer: bound, not timed between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_cells u_regport.done_reg] -to [get_cells u_regport.u_done_sync.meta_reg]
# No hold check into the done synchronizer, whose input is asynchronous to mc_clk.
set_false_path -hold -from [get_cells u_regport.done_reg] -to [get_cells u_regport.u_done_sync.meta_reg]
# The held request words are stable from the mc_clk edge that raises the request level until the access ends, and clk captures them two edges after the synchronizer: bound them like the level.
set_max_delay 1250 -ignore_clock_latency -from [get_cells {u_regport.held_write_reg u_regport.held_addr*_reg u_regport.held_wdata*_reg}] -to [get_clocks clk]
# No hold check on the held request words, which do not change while clk samples them.
set_false_path -hold -from [get_cells {u_regport.held_write_reg u_regport.held_addr*_reg u_regport.held_wdata*_reg}] -to [get_clocks clk]
# The read data word is stable from the response until the done level has crossed to mc_clk: bound it like the level.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {mc_rdata*_reg/D}]
# No hold check on the read data word, which does not change while mc_clk samples it.
set_false_path -hold -from [get_clocks clk] -to [get_pins {mc_rdata*_reg/D}]
