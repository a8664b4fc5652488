set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

# EXTRACTED PARASITICS
foreach corner $corners {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
report_stage eco_before
report_hold eco_before

# ROUNDS
# Only what misses on the extracted parasitics is changed. Cells move only
# where new or resized cells need room, and the router then redoes the nets
# that the edits touched. The scan enable is free for hold, as in the
# earlier repairs. Each round ends on fresh parasitics, and a round is only
# run while setup or hold misses.
set spef [file normalize $::env(OUTPUT_SPEF)]
set drc_report [file normalize $::env(REPORT_DIR)/eco_drc.rpt]
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$round > 1 && $setup >= 0 && $hold >= 0} break

    remove_fillers
    global_route -start_incremental
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_placing_again
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -skip_placing_again {*}$::hold_repair_options
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental

    set violations [route_in_detail $drc_report]
    fill_rows $FILL_CELLS

    # Extraction drops the router's patches, so the layout is written first.
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
    write_verilog $::env(OUTPUT_NETLIST)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    report_stage eco_round_$round
}

report_stage eco
report_hold eco
puts "eco: drc violations $violations"
puts "eco: unrouted nets [unrouted_nets]"
