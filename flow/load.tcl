# TOOL OPTIONS
# Options that only the layout tool in use takes are kept with the tools.
set ::hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# TECHNOLOGY AND CELLS
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# CORNERS
# The slow corner is for setup and the fast one for hold. The SRAM and a
# hardened block are read into both, each with the view that it has. A
# session that writes timing views loads one corner alone.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# CONSTRAINTS
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN_NAME)
}
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# LEVEL SETTINGS
source $::env(FLOW_DIR)/$::env(DESIGN_NAME).tcl
if {[llength [info procs ::layout_options]]} {
    ::layout_options
}
source $::env(SET_RC_TCL)
set_thread_count $::env(NUM_CORES)
