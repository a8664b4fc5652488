# Times in ps, loads in fF.

# CLOCK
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
# The SRAM has a typical view only, so its own arcs get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The top gives its own pins 40% of the shift period (2,000 ps). The longest
# route from a top pin through the strip to a partition pin adds about 200 ps,
# so every partition port takes 2,200 ps in this mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {rst_n beam_in_valid beam_in_data* res_out_ready rep_* cmd_* scan_in*}]
set_input_delay {*}$outside -max 2200 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2200 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
