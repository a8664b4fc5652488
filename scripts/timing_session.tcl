# INPUTS
# Errors start with message_prefix, which the script that sources this file
# sets.
proc check_inputs {names} {
    foreach name $names {
        foreach file $::env($name) {
            if {![file readable $file]} {
                error "$::message_prefix: missing $name file $file"
            }
        }
    }
}

# DESIGN
proc load_design {netlists} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    set_cmd_units -time ps -capacitance fF
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $::env(DESIGN_NAME)
}

proc partition_instances {} {
    set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $::env(PARTITION_NAME)" *] {get_full_name $cell}]]
    if {![llength $partitions]} {
        error "$::message_prefix: no instance of $::env(PARTITION_NAME) in $::env(DESIGN_NAME)"
    }
    return $partitions
}

# CONSTRAINTS
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# SLACK
# The worst path of each path group under the given filter, as
# {slack startpoint endpoint}. A slack beyond 1e9 ps means that the timer
# found no required time, so it counts as no path.
proc worst_path {delay label args} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
        }
    }
    if {![llength $worst] || abs([lindex $worst 0]) > 1e9} {
        error "$::message_prefix: no [expr {$delay eq "max" ? "setup" : "hold"}] path $label"
    }
    return $worst
}

proc csv_row {fields} {
    set quoted {}
    foreach field $fields {
        if {[string first , $field] >= 0 || [string first \" $field] >= 0} {
            set field "\"[string map {\" \"\"} $field]\""
        }
        lappend quoted $field
    }
    join $quoted ,
}
