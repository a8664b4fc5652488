# Times in ps. Read by the layout flow after the functional constraints, and
# never by sign-off.

# SHIFT-MODE HOLD
# In scan shift the AXI inputs are timed on clk like every other pin, while the
# functional constraints time them on the forwarded AXI clock. The flow repairs
# hold in the functional mode only, so these lines give its hold repair the
# shift mode's view of them as well.
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $axi_inputs
