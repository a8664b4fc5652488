# Times in ps, loads in fF.

# CLOCKS
create_clock -name clk -period 740.7 [get_ports clk]

# The divider's clock gate passes every second clk pulse, so axi_clk rises on
# clk edges 1, 5, 9 and falls on edges 2, 6, 10.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_gate.u_cell/GCLK]

# axi_clk is forwarded on axi_clk_out, and the AXI budgets count from that pin.
create_generated_clock -name axi_clk_out -source [get_pins u_clock_divider.u_gate.u_cell/GCLK] \
    -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set beam_inputs [get_ports {beam_in_valid* beam_in_data*}]
set_input_delay {*}$outside -max 370 $beam_inputs
set_input_delay {*}$outside -min 0 $beam_inputs
set_output_delay {*}$outside -max 370 [get_ports beam_in_ready*]
set_output_delay {*}$outside -min 0 [get_ports beam_in_ready*]

set_input_delay {*}$outside -max 300 [get_ports res_out_ready*]
set_input_delay {*}$outside -min 0 [get_ports res_out_ready*]
set_output_delay {*}$outside -max 300 [get_ports {res_out_valid* res_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_out_valid* res_out_data*}]

set_input_delay {*}$outside -max 300 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -max 300 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

set_input_delay {*}$outside -max 330 [get_ports {rep_valid rep_last rep_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rep_valid rep_last rep_data*}]
set_output_delay {*}$outside -max 330 [get_ports rep_ready]
set_output_delay {*}$outside -min 0 [get_ports rep_ready]

# Half the period on the scan pins, which carry no function in this mode.
set_input_delay {*}$outside -max 370.35 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 370.35 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AXI PORTS
# Timed against the forwarded clock at its pin.
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay -clock axi_clk_out -max 590 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 590 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# RESETS
# Both resets are asynchronous at the pins and go to two-stage synchronizers.
# One clk period bounds the wire to the first stage, and hold does not apply.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
