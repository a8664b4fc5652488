# A timing model would fold the port drivers into every arc, so the views
# are written from the constraints without them.
rename set_driving_cell constraints_set_driving_cell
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
# balances its own registers to it. The pin is driven here by the cell that
# drives it in the top, since with an ideal edge the mean came out about
# 11 ps short at the slow corner and 5 ps at the fast one (run F4).
if {[info exists ::env(OUTPUT_LATENCY)]} {
    constraints_set_driving_cell -lib_cell $::env(CLOCK_PIN_DRIVER) -pin Y [get_ports clk]
    set file [open $::env(OUTPUT_LATENCY) w]
    puts $file [format %.1f [mean_clock_arrival clk]]
    close $file
}
