source $::env(FLOW_DIR)/load.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set_cmd_units -time ps -capacitance fF
