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
# First budgets, before the flat run: 250 ps where a top register under the
# partition drives or takes the port, 400 ps for rst_n from the top's reset
# tree, the top's budget plus 30 ps for the north buffer and wire on the beam
# ports, and the top's 50% plus 130 ps of strip wire on the scan ports.
#
# The one rebudget, from the first flat timing run (run F1): rep_*, cmd_*,
# stat_* and rst_n take the time that the worst of the six instances used
# outside the partition, plus the 25 ps setup uncertainty, rounded up to
# 10 ps. The other groups keep their first budgets, because the partition
# alone has not the slack to give them more, and flat timing meets there.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set replica_inputs [get_ports rep_*]
set_input_delay {*}$outside -max 350 $replica_inputs
set_input_delay {*}$outside -min 0 $replica_inputs

set command_inputs [get_ports cmd_*]
set_input_delay {*}$outside -max 420 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

set sum_outputs [get_ports {corr_* win_*}]
set_output_delay {*}$outside -max 250 $sum_outputs
set_output_delay {*}$outside -min 0 $sum_outputs

set status_outputs [get_ports stat_*]
set_output_delay {*}$outside -max 370 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

set_input_delay {*}$outside -max 410 [get_ports rst_n]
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
