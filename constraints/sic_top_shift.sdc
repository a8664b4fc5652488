# Times in ps, loads in fF.

# CLOCKS
# The divider is bypassed in this mode, so every register runs on clk.
create_clock -name clk -period 5000 [get_ports clk]

# The divider's clock gate passes every clk pulse here, so axi_clk_out carries
# clk. It is defined from the gate's output, as in functional mode, so that its
# latency runs through the gate and the AXI budgets count from its pin.
create_generated_clock -name axi_clk_out -source [get_pins u_clock_divider.u_gate.u_cell/GCLK] \
    -master_clock clk -divide_by 1 [get_ports axi_clk_out]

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

# CORE PORTS
# 40% of the shift period on every pin, the AXI ports included.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set core_ports {test_mode scan_en scan_in* scan_out* beam_in_* res_out_* desc_* rep_* rst_n axi_rst_n}
set core_inputs [get_ports -filter "direction == input" $core_ports]
set core_outputs [get_ports -filter "direction == output" $core_ports]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI PORTS
# Timed against the forwarded clock at its pin.
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay -clock axi_clk_out -max 2000 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 2000 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# RESETS
# Both resets are asynchronous at the pins and go to two-stage synchronizers,
# which test_mode holds inactive here. One shift period bounds the wire to the
# first stage, and hold does not apply.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
