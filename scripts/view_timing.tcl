source [file join [file dirname [info script]] timing_session.tcl]

# INPUTS
set message_prefix views
check_inputs {LIB_FILES TOP_NETLIST TOP_SPEF SDC_FILE}
set corner $::env(CORNER)
set mode $::env(MODE)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set_thread_count $::env(NUM_CORES)

# DESIGN
# The top as its own sign-off times it: the partitions are cells of their
# routed timing view, and only the top's parasitics are read.
load_design [list $::env(TOP_NETLIST)]
set partitions [partition_instances]
foreach instance $partitions {
    if {![get_property [get_cells $instance] is_macro]} {
        error "views: $instance is linked as a module, not as its timing view"
    }
}

read_spef $::env(TOP_SPEF)
read_constraints

# SLACK
set setup [worst_path max "in the design"]
set hold [worst_path min "in the design"]
puts [format "views: %s %s setup wns %.1f ps (%s to %s)" $mode $corner {*}$setup]
puts [format "views: %s %s hold wns %.1f ps (%s to %s)" $mode $corner {*}$hold]

# PORT GROUPS
# An input of the view ends a path at its setup and hold arcs, and an output
# starts one at its clock-to-output arc.
set groups [open $output_dir/port_groups.csv w]
puts $groups "mode,corner,instance,group,direction,ports,setup_ps,setup_startpoint,setup_endpoint,hold_ps,hold_startpoint,hold_endpoint"
set paths [open $output_dir/group_paths.txt w]
foreach group $::env(PORT_GROUPS) {
    foreach direction {input output} {
        set side [expr {$direction eq "input" ? "-to" : "-through"}]
        foreach instance $partitions {
            set pins [get_pins -quiet -filter "direction == $direction" $instance/$group]
            if {![llength $pins]} {
                continue
            }
            set row [list $mode $corner $instance $group $direction [llength $pins]]
            foreach delay {max min} {
                set path [worst_path $delay "at $instance/$group ($direction)" $side $pins]
                lappend row [format %.1f [lindex $path 0]] {*}[lrange $path 1 2]
                puts $paths "# $instance $group $direction [expr {$delay eq "max" ? "setup" : "hold"}]"
                with_output_to_variable report {
                    report_checks -path_delay $delay $side $pins -format full_clock_expanded \
                        -fields {slew capacitance input_pins} -digits 1
                }
                puts $paths $report
            }
            puts $groups [csv_row $row]
        }
    }
}
close $groups
close $paths
puts "views: $mode $corner port groups written to $output_dir/port_groups.csv"
