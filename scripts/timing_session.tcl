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

# PARASITICS
# The drivers that the parasitics leave out, as {pin loads} pairs. A driver
# without loads (the second output of an adder, a buffer on a tie net) is
# harmless, so the caller decides by the count.
proc unannotated_drivers {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set lines [split $annotation "\n"]
    set first [lsearch -regexp $lines {^Found [0-9]+ unannotated drivers}]
    set second [lsearch -regexp $lines {^Found [0-9]+ partially unannotated drivers}]
    if {$first < 0 || $second < $first} {
        error "$::message_prefix: unreadable parasitic annotation report"
    }
    set drivers {}
    foreach line [concat [lrange $lines $first+1 $second-1] [lrange $lines $second+1 end]] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "$::message_prefix: unannotated driver $name is no pin of the design"
        }
        # The net of a dangling output comes back as NULL.
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {[llength $net] && $net ne "NULL"} {
            with_output_to_variable report {report_net [get_full_name $net]}
            if {![regexp -line {^\s*Number of loads: ([0-9]+)} $report -> loads]} {
                error "$::message_prefix: no load count in the report of net [get_full_name $net]"
            }
        }
        lappend drivers [list $name $loads]
    }
    return $drivers
}
