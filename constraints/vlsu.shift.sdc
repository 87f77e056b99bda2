# Units: ps and fF, as in the ASAP7 libraries.

# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# MODE
# Scan shift: every flop takes its scan input, and test_mode makes both
# resets follow their pins directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_32x46}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester drives inputs and strobes outputs at 40% of the shift cycle.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Scan chains 0 to 7 on clk, chain 8 on pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# Resets are synchronous to their clocks under test_mode.
set_input_delay {*}$core_clock -max 4000 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max 4000 [get_ports presetn]
set_input_delay {*}$apb_clock -min 0 [get_ports presetn]

# Functional ports of the core clock
set core_inputs [get_ports {disp_valid disp_kind* disp_addr* disp_pred* disp_esize* disp_nreg* disp_ff disp_pdst* disp_rob_id* l1d_req*_ready l1d_ret* vrf_wr*_ready}]
set core_outputs [get_ports {disp_ready rob_* l1d_req*_valid l1d_req*_line* l1d_req*_mask* l1d_req*_store l1d_req*_tag* vrf_wr*_valid vrf_wr*_pdst* vrf_wr*_data*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# CLOCK DOMAIN CROSSINGS
# No chain mixes clocks, so in shift the crossings carry no scan data. They
# keep the functional bound of one core period, and no hold check, because
# the clocks stay unrelated.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Under test_mode rst_n also reaches the pclk copy of the core reset state,
# through the synchroniser's bypass. The tester holds it for the whole shift
# cycle, so it gets the shift period in place of the functional bound above.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to [get_clocks pclk]
