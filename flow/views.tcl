# A timing model would fold the port drivers into every arc, so the views
# are written from the constraints without them.
proc set_driving_cell {args} {}

# Behind a tree, the clocks are propagated and the budgets count from them.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -corner $::env(CORNERS) -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(OUTPUT_LIB)
if {[info exists ::env(OUTPUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}

# The mean clock arrival at the registers, from the clock pin. The top's tree
# balances its own registers to it, so the pin gets the slew that the top's
# delay buffer gives it in place. With an ideal edge the mean came out about
# 9 ps short at the slow corner.
if {[info exists ::env(OUTPUT_LATENCY)]} {
    set_input_transition $::env(CLOCK_PIN_SLEW) [get_ports clk]
    set file [open $::env(OUTPUT_LATENCY) w]
    puts $file [format %.1f [mean_clock_arrival clk]]
    close $file
}
