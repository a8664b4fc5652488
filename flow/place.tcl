source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/report.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# SCAN CHAINS
scan_stitch $SCAN_CHAINS $SCAN_NOT_LAST

# SPARE CELLS
# After the chains, so that no spare flop joins one.
source $::env(FLOW_DIR)/spares.tcl
global_connect

estimate_parasitics -placement
report_stage place
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
