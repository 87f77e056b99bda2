# Units: ps and fF, as in the ASAP7 libraries.

# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# MODE
# Functional use holds scan shift and test control off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Dispatch
set dispatch_inputs [get_ports {disp_valid disp_kind* disp_addr* disp_pred* disp_esize* disp_nreg* disp_ff disp_pdst* disp_rob_id*}]
set_input_delay {*}$core_clock -max 640 $dispatch_inputs
set_input_delay {*}$core_clock -min 0 $dispatch_inputs
set_output_delay {*}$core_clock -max 590 [get_ports disp_ready]
set_output_delay {*}$core_clock -min 0 [get_ports disp_ready]

# ROB completion
set_output_delay {*}$core_clock -max 590 [get_ports rob_*]
set_output_delay {*}$core_clock -min 0 [get_ports rob_*]

# L1D request
set request_outputs [get_ports {l1d_req*_valid l1d_req*_line* l1d_req*_mask* l1d_req*_store l1d_req*_tag*}]
set_output_delay {*}$core_clock -max 590 $request_outputs
set_output_delay {*}$core_clock -min 0 $request_outputs
set_input_delay {*}$core_clock -max 530 [get_ports l1d_req*_ready]
set_input_delay {*}$core_clock -min 0 [get_ports l1d_req*_ready]

# L1D return
set_input_delay {*}$core_clock -max 530 [get_ports l1d_ret*]
set_input_delay {*}$core_clock -min 0 [get_ports l1d_ret*]

# VRF write
set vrf_outputs [get_ports {vrf_wr*_valid vrf_wr*_pdst* vrf_wr*_data*}]
set_output_delay {*}$core_clock -max 470 $vrf_outputs
set_output_delay {*}$core_clock -min 0 $vrf_outputs
set_input_delay {*}$core_clock -max 640 [get_ports vrf_wr*_ready]
set_input_delay {*}$core_clock -min 0 [get_ports vrf_wr*_ready]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports carry no data in functional use. They keep the budgets of their
# chain's clock so that no path through them goes untimed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 640 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 590 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and presetn are asynchronous and only reach their own two-flop
# synchroniser while test_mode is low. The bound keeps the wire to the first
# stage within one core clock period, and hold has no meaning there.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise enters only the pclk reset synchroniser, under the same
# bound and without a hold check.
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1176 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through a two-flop
# synchroniser or is a held word that a synchronised toggle loads two core
# cycles after it settles. One core period bounds the skew between the word
# and its toggle. Hold is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The same bound holds for counter copies and the reset state into pclk.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
