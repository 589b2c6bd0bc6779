create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan is idle in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# covariance in
set_input_delay {*}$core -max 400 [get_ports {cov_valid cov_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cov_valid cov_data[*]}]
set_output_delay {*}$core -max 400 [get_ports cov_ready]
set_output_delay {*}$core -min 0 [get_ports cov_ready]

# eigenmodes out
set_output_delay {*}$core -max 500 [get_ports {eig_valid eig_last eig_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {eig_valid eig_last eig_data[*]}]
set_input_delay {*}$core -max 500 [get_ports eig_ready]
set_input_delay {*}$core -min 0 [get_ports eig_ready]

# group result out
set_output_delay {*}$core -max 450 [get_ports {grp_valid grp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {grp_valid grp_data[*]}]
set_input_delay {*}$core -max 450 [get_ports grp_ready]
set_input_delay {*}$core -min 0 [get_ports grp_ready]

# pass-through
set_input_delay {*}$core -max 500 [get_ports pt_in[*]]
set_input_delay {*}$core -min 0 [get_ports pt_in[*]]
set_output_delay {*}$core -max 500 [get_ports pt_out[*]]
set_output_delay {*}$core -min 0 [get_ports pt_out[*]]

# scan data, idle here; the last chain holds the apb registers, so its ports belong to pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 500 [get_ports scan_in[8]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[8]]
set_output_delay {*}$apb -max 500 [get_ports scan_out[8]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[8]]

# apb
set_input_delay {*}$apb -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# resets assert asynchronously; the bound covers their release into the synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# each tile gates its reset stage's output with rst_in_n, so a falling rst_in_n passes to rst_out_n at once, as the
# next tile's asynchronous clear; a rising rst_in_n cannot pass, because the stage stays cleared until the clock
# edge after the rise (tile bench, reset checks: rst_out_n is rst_in_n of this and of the last cycle). The tile's
# timing model keeps the arc that the tile's own constraints declare false, so the top declares it again
set_false_path -through [get_pins {g_row*.g_col*.u_tile/rst_in_n}] -through [get_pins {g_row*.g_col*.u_tile/rst_out_n}]

# clk and pclk are asynchronous; the handshake holds data steady for the bound of one core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
