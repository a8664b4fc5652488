# The port budgets count from the tree's mean arrival from the start.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
dict for {layers adjustment} $ROUTING_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}
# Without -allow_congestion, a route that keeps any overflow stops the stage.
global_route -congestion_report_file [file normalize $::env(REPORT_DIR)/congestion.rpt] -verbose
puts "groute: no overflow"
estimate_parasitics -global_routing
report_stage groute_before_repair
report_hold groute_before_repair

# REPAIR
# As after the tree, with the scan enable free for hold.
global_route -start_incremental
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
# test_mode is constant in both modes, so the timer leaves its nets' slew
# out, which sign-off checks; it is free for the electrical repair alone.
unset_case_analysis [get_ports $::env(TEST_MODE_PORT)]
repair_design
set_case_analysis 0 [get_ports $::env(TEST_MODE_PORT)]
repair_timing -setup -setup_margin $GROUTE_SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$::hold_repair_options
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file normalize $::env(REPORT_DIR)/congestion_repaired.rpt]

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_stage groute
report_hold groute
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
