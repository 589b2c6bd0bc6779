create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en_in]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# neighbour tiles and the strip
set_input_delay {*}$outside -max 600 [all_inputs -no_clocks]
set_input_delay {*}$outside -min -50 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# the reset stage's output is gated with rst_in_n, so a falling rst_in_n passes to rst_out_n at once, as the
# next tile's asynchronous clear; a rising rst_in_n cannot pass, because the stage stays cleared until the clock
# edge after the rise (tile bench, reset checks: rst_out_n is rst_in_n of this and of the last cycle)
set_false_path -from [get_ports rst_in_n] -to [get_ports rst_out_n]
