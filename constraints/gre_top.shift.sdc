create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# chains shift, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# every port shifts with the tester at 4 ns; the APB chain's scan ports belong to pclk
set shift_inputs [get_ports {cov_valid cov_data[*] eig_ready grp_ready pt_in[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set shift_outputs [get_ports {cov_ready eig_valid eig_last eig_data[*] grp_valid grp_data[*] pt_out[*] scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs
set_output_delay {*}$core -max 4000 $shift_outputs
set_output_delay {*}$core -min 0 $shift_outputs
set_input_delay {*}$apb -max 4000 [get_ports scan_in[8]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[8]]
set_output_delay {*}$apb -max 4000 [get_ports scan_out[8]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[8]]
set_input_delay {*}$apb -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# resets assert asynchronously; the bound covers their release into the synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# outputs that a reset clears at once are sampled by the tester like any other output, 4 ns before the next cycle
set_max_delay 6000 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_outputs]
set_false_path -hold -from [get_ports {rst_n presetn}]

# the tile's arc from rst_in_n to its gated rst_out_n, declared false as in func (reason there)
set_false_path -through [get_pins {g_row*.g_col*.u_tile/rst_in_n}] -through [get_pins {g_row*.g_col*.u_tile/rst_out_n}]

# clk and pclk are asynchronous; the handshake holds data steady for the bound of one core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
