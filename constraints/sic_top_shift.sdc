# Times in ps, loads in fF.

# CLOCK
# The divider is bypassed in this mode, so every register runs on clk.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift holds both test controls high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# 40% of the shift period on every pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESETS
# Both resets are asynchronous at the pins and go to two-stage synchronizers,
# which test_mode holds inactive here. One shift period bounds the wire to the
# first stage, and hold does not apply.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
