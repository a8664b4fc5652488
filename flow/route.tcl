set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

# Detailed routing is worth its time only on a global route that met timing
# within the placement goal.
estimate_parasitics -global_routing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$wns < $ROUTE_SLACK_FLOOR} {
    error "global route misses setup by [format %.1f $wns] ps, beyond $ROUTE_SLACK_FLOOR ps: not routed"
}

# DETAILED ROUTE
set violations [route_in_detail [file normalize $::env(REPORT_DIR)/route_drc.rpt]]
fill_rows $FILL_CELLS

# Extraction drops the router's patches, so the layout is written first.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# PARASITICS
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file normalize $::env(REPORT_DIR)/route.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_stage route
report_hold route
puts "route: drc violations $violations"
puts "route: unrouted nets [unrouted_nets]"
