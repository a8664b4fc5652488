# Times in ps, loads in fF.

# CLOCK
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# The same budgets hold for all six instances. Every port but the clock and test
# pins is registered inside the partition, and on the top side it is either a
# register of the top placed under the partition or a top pin with one buffer.
#
# Ports fed by a top register under the partition: that register's clock to
# output at SS with derate (about 60 ps) and up to 40 um of buffered strip wire
# (about 60 ps) fit in 250 ps with room for skew between the levels. The
# partition keeps 740.7 - 250 - 25 = 465 ps for its pin to register path.
#
# rst_n comes from the top's reset register through one tree to all six
# partitions, up to 450 um of buffered wire, so it gets 400 ps.
#
# Beam ports: the top budget (370 ps for beam_in_*, 300 ps for res_out_*) plus
# 30 ps for the buffer in the top's north margin and the 4 um of wire to the
# partition pin.
#
# Scan ports in functional mode: the top's 50% (370 ps) plus 130 ps for the
# wire from the top's south pins across the strip to the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set registered_inputs [get_ports {rep_* cmd_*}]
set registered_outputs [get_ports {corr_* win_* stat_*}]
set_input_delay {*}$outside -max 250 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max 250 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set_input_delay {*}$outside -max 400 [get_ports {beam_in_valid beam_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {beam_in_valid beam_in_data*}]
set_output_delay {*}$outside -max 400 [get_ports beam_in_ready]
set_output_delay {*}$outside -min 0 [get_ports beam_in_ready]

set_input_delay {*}$outside -max 330 [get_ports res_out_ready]
set_input_delay {*}$outside -min 0 [get_ports res_out_ready]
set_output_delay {*}$outside -max 330 [get_ports {res_out_valid res_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_out_valid res_out_data*}]

set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
