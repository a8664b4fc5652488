source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

# REPAIR
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement
buffer_ports
if {[info exists KEEP_PORT_BUFFERS]} {
    # Only a net between a port and its one buffer is kept. Constant ports
    # have no port buffer, and their long nets must stay open to repair.
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
}
repair_design
repair_timing -setup

# DETAILED PLACEMENT
# Legalizing can pull a repair buffer away from its loads, so the repair runs
# once more on the legal placement.
detailed_placement
improve_placement
estimate_parasitics -placement
report_stage detail_legalized
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage detail
if {[info exists IR_MACRO_POWER]} {
    report_supply_drop $IR_MACRO_POWER
}
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
