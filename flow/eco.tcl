set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME).tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

# EXTRACTED PARASITICS
foreach corner $corners {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
report_stage eco_before
report_hold eco_before

# REPAIR
# Only what misses on the extracted parasitics is changed. Cells move only
# where new or resized cells need room, and the router then redoes the nets
# that the edits touched. The scan enable is free for hold, as in the
# earlier repairs.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_placing_again
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -skip_placing_again
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# DETAILED ROUTE
set drc_report [file normalize $::env(REPORT_DIR)/eco_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}

# FILL
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file normalize $::env(OUTPUT_SPEF)]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_stage eco
report_hold eco
puts "eco: drc violations $violations"
puts "eco: unrouted nets [unrouted_nets]"
