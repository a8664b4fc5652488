source [file join [file dirname [info script]] timing_session.tcl]

# INPUTS
set message_prefix flat
check_inputs {LIB_FILES PARTITION_NETLIST TOP_NETLIST PARTITION_SPEF TOP_SPEF SDC_FILE}
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set_thread_count $::env(NUM_CORES)

# DESIGN
# One corner a session, so that no clock latency mixes the slow and fast
# views. The partition comes from its netlist, so that every instance is
# timed through its own cells rather than through a timing view.
load_design [list $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)]
set partitions [partition_instances]
foreach instance $partitions {
    if {![llength [get_cells -quiet $instance/*]]} {
        error "flat: $instance has no cells, so it was not linked from the partition netlist"
    }
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# The top's SDC counts its port budgets from the clock tree, which it finds
# by arrival, so the parasitics are read before it.
read_constraints

# The top's SDC has no SRAM, so the derate of the SRAM's typical-only view is
# repeated here as the partition's SDC gives it.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# ANNOTATION
# A driver without parasitics counts only where its net has a load, across
# the partition's ports too.
set unannotated {}
set dangling 0
set file [open $output_dir/unannotated.txt w]
foreach driver [unannotated_drivers] {
    lassign $driver name loads
    if {$loads > 0} {
        lappend unannotated $name
        puts $file "$name loads $loads"
    } else {
        incr dangling
    }
}
close $file

set annotation_limit 5
if {[llength $unannotated] > $annotation_limit} {
    error "flat: [llength $unannotated] loaded nets have no parasitics (limit $annotation_limit), listed in $output_dir/unannotated.txt"
}

# SLACK
# A time that the timer has set, or empty for none.
proc known_time {value} {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

proc csv_slack {value} {
    if {[known_time $value] eq ""} {
        return ""
    }
    format %.1f $value
}

set summary [open $output_dir/summary.csv w]
puts $summary "mode,corner,scope,name,direction,ports,setup_ps,setup_instance,setup_startpoint,setup_endpoint,hold_ps,hold_instance,hold_startpoint,hold_endpoint,external_ps,external_instance,clock_mean_ps"

set setup [worst_path max "in the design"]
set hold [worst_path min "in the design"]
puts $summary [csv_row [list $mode $corner design $::env(DESIGN_NAME) "" "" \
    [csv_slack [lindex $setup 0]] "" {*}[lrange $setup 1 2] \
    [csv_slack [lindex $hold 0]] "" {*}[lrange $hold 1 2] "" "" ""]]
puts [format "flat: %s %s corner, %d partitions, %d loaded nets without parasitics, %d dangling drivers" \
    $mode $corner [llength $partitions] [llength $unannotated] $dangling]
puts [format "flat: %s %s setup wns %.1f ps (%s to %s)" $mode $corner {*}$setup]
puts [format "flat: %s %s hold wns %.1f ps (%s to %s)" $mode $corner {*}$hold]

# CLOCK ARRIVAL
# The partition's budgets count from the mean clock arrival at its rising-edge
# registers, midway between early and late, without macros and clock gates.
set clock [get_clocks $::env(CLOCK_NAME)]
set period [get_property $clock period]
foreach instance $partitions {
    set arrival_sum($instance) 0.0
    set early_sum($instance) 0.0
    set late_sum($instance) 0.0
    set arrival_count($instance) 0
}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {![info exists arrival_count($instance)]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }
    set early [known_time [get_property $pin arrival_min_rise]]
    set late [known_time [get_property $pin arrival_max_rise]]
    if {$early eq "" || $late eq ""} {
        error "flat: no rising clock arrival at [get_full_name $pin]"
    }
    set arrival_sum($instance) [expr {$arrival_sum($instance) + ($early + $late) / 2.0}]
    set early_sum($instance) [expr {$early_sum($instance) + $early}]
    set late_sum($instance) [expr {$late_sum($instance) + $late}]
    incr arrival_count($instance)
}
foreach instance $partitions {
    if {!$arrival_count($instance)} {
        error "flat: no register of $instance is clocked by [get_full_name $clock]"
    }
    set clock_mean($instance) [expr {$arrival_sum($instance) / $arrival_count($instance)}]
    set clock_early($instance) [expr {$early_sum($instance) / $arrival_count($instance)}]
    set clock_late($instance) [expr {$late_sum($instance) / $arrival_count($instance)}]
    puts [format "flat: %s %s %s mean clock arrival %.1f ps at %d registers" \
        $mode $corner $instance $clock_mean($instance) $arrival_count($instance)]
}

# Each instance: paths that start or end among its cells.
foreach instance $partitions {
    set cells [get_cells $instance/*]
    foreach delay {max min} {
        set into [worst_path $delay "into $instance" -to $cells]
        set from [worst_path $delay "from $instance" -from $cells]
        set worst($delay) [expr {[lindex $into 0] <= [lindex $from 0] ? $into : $from}]
    }
    puts $summary [csv_row [list $mode $corner instance $instance "" "" \
        [csv_slack [lindex $worst(max) 0]] $instance {*}[lrange $worst(max) 1 2] \
        [csv_slack [lindex $worst(min) 0]] $instance {*}[lrange $worst(min) 1 2] "" "" \
        [format %.1f $clock_mean($instance)]]]
    puts [format "flat: %s %s %s setup %.1f ps, hold %.1f ps" $mode $corner $instance [lindex $worst(max) 0] [lindex $worst(min) 0]]
}

# EXTERNAL TIME
# The time that the outside of an instance uses at a port, counted from the
# instance's mean clock arrival as its budget is. For an input it is the
# latest arrival at the pin, for an output the period less the required time
# at the pin. The partition's own timing puts an input delay on its reference
# register's late arrival and an output delay on its early one, so the mean
# is taken late for inputs and early for outputs, 5% either side of the
# midway figure. The timer gives a hierarchical pin the arrival and required time
# of its net's driver, so the top's last wire to an input counts as inside and
# the partition's wire from an output counts as outside. An output's time holds
# the top's setup uncertainty, which the partition's SDC adds to its budget again.
proc external_time {instance group direction pins} {
    set worst ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set arrival [known_time [get_property $pin arrival_max_$edge]]
            if {$arrival eq ""} {
                continue
            }
            if {$direction eq "input"} {
                set used [expr {$arrival - $::clock_late($instance)}]
            } else {
                set slack [known_time [get_property $pin slack_max_$edge]]
                if {$slack eq ""} {
                    continue
                }
                set used [expr {$::period - ($arrival + $slack - $::clock_early($instance))}]
            }
            if {$worst eq "" || $used > $worst} {
                set worst $used
            }
        }
    }
    if {$worst eq ""} {
        error "flat: no timed pin in $instance/$group ($direction)"
    }
    return $worst
}

# The logic value that case analysis gives the net at a partition pin, or
# empty where it switches. A hierarchical pin has no value of its own, so it
# is read from a leaf pin on the same net. An output that the top leaves
# open has none and counts as switching.
proc held_value {pin} {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {![catch {sta::pin_sim_logic_value $other} value]} {
            return [expr {$value in {0 1} ? $value : ""}]
        }
    }
    return ""
}

# PORT GROUPS
# Paths through the partition's ports, into it through its inputs and out
# of it through its outputs, for each instance and worst across them. A
# group that the mode holds constant in every instance (rst_n in shift) has
# no paths and is left out.
set groups [open $output_dir/port_groups.csv w]
puts $groups "mode,corner,instance,group,direction,ports,setup_ps,setup_startpoint,setup_endpoint,hold_ps,hold_startpoint,hold_endpoint,external_ps"
set ports [open $output_dir/ports.csv w]
puts $ports "mode,corner,instance,port,group,direction,setup_ps,hold_ps"
set grouped {}
set worst_group(max) {}
set worst_group(min) {}

foreach group $::env(PORT_GROUPS) {
    foreach direction {input output} {
        set across(max) {}
        set across(min) {}
        set outside {}
        set width 0
        set held {}
        foreach instance $partitions {
            set pins [get_pins -quiet -filter "direction == $direction" $instance/$group]
            if {![llength $pins]} {
                continue
            }
            set values [lsort -unique [lmap pin $pins {held_value $pin}]]
            if {"" ni $values} {
                lappend held $instance
                foreach pin $pins {
                    dict set grouped [get_full_name $pin] $group
                }
                continue
            }
            set width [llength $pins]
            set row [list $mode $corner $instance $group $direction $width]
            foreach delay {max min} {
                set path [worst_path $delay "through $instance/$group ($direction)" -through $pins]
                lappend row [csv_slack [lindex $path 0]] {*}[lrange $path 1 2]
                if {![llength $across($delay)] || [lindex $path 0] < [lindex $across($delay) 0]} {
                    set across($delay) [list [lindex $path 0] $instance {*}[lrange $path 1 2]]
                }
            }
            set used [external_time $instance $group $direction $pins]
            lappend row [format %.1f $used]
            if {![llength $outside] || $used > [lindex $outside 0]} {
                set outside [list $used $instance]
            }
            puts $groups [csv_row $row]

            foreach pin $pins {
                set name [get_full_name $pin]
                dict set grouped $name $group
                puts $ports [csv_row [list $mode $corner $instance [string range $name [string length $instance/] end] \
                    $group $direction [csv_slack [get_property $pin slack_max]] [csv_slack [get_property $pin slack_min]]]]
            }
        }
        if {[llength $held] && $width} {
            error "flat: $group ($direction) is held constant in [join $held {, }] but not in every instance"
        }
        if {[llength $held]} {
            puts [format "flat: %s %s %s %s is held constant in every instance" $mode $corner $group $direction]
        }
        if {!$width} {
            continue
        }
        puts $summary [csv_row [list $mode $corner port_group $group $direction $width \
            [csv_slack [lindex $across(max) 0]] {*}[lrange $across(max) 1 3] \
            [csv_slack [lindex $across(min) 0]] {*}[lrange $across(min) 1 3] \
            [format %.1f [lindex $outside 0]] [lindex $outside 1] ""]]
        puts [format "flat: %s %s %s %s uses %.1f ps outside (%s)" $mode $corner $group $direction {*}$outside]
        foreach delay {max min} {
            if {![llength $worst_group($delay)] || [lindex $across($delay) 0] < [lindex $worst_group($delay) 0]} {
                set worst_group($delay) [list [lindex $across($delay) 0] "$group $direction" [lindex $across($delay) 1]]
            }
        }
    }
}
close $groups
close $ports
close $summary
puts [format "flat: %s %s ports setup %.1f ps (%s, %s), hold %.1f ps (%s, %s)" $mode $corner {*}$worst_group(max) {*}$worst_group(min)]

# A port outside every group must carry no timed path, or its slack would
# go unreported. The clock port is timed by the tree, not by a budget.
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        if {[dict exists $grouped $name]} {
            continue
        }
        set inside [get_pins -quiet -of_objects [get_nets -quiet $name]]
        if {[llength $inside] && [sta::is_clock [lindex $inside 0]]} {
            continue
        }
        if {[csv_slack [get_property $pin slack_max]] ne "" || [csv_slack [get_property $pin slack_min]] ne ""} {
            error "flat: $name is timed but in no port group"
        }
    }
}

# PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    > $output_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    > $output_dir/hold_paths.txt
