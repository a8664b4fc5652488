# ACTIVITY
# Each line gives a port or pin, its transitions a clock period and its share
# of the window high. The names are the netlist's, so they are escaped for the
# pattern match of the object query. Every file of a session annotates the
# same pins, so each one replaces all that the one before it set. Errors start
# with message_prefix, which the script that sources this file sets.
proc exact {name} {
    string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name
}

proc annotate {path} {
    set file [open $path]
    set window {}
    set annotated 0
    while {[gets $file line] >= 0} {
        if {[regexp {^# window ([0-9.]+) ([0-9.]+) ns} $line -> start end]} {
            set window [list $start $end]
            continue
        }
        if {![string is list $line] || [llength $line] != 4} {
            error "$::message_prefix: cannot read '$line' in $path"
        }
        lassign $line kind name activity duty
        if {![string is double -strict $activity] || ![string is double -strict $duty]} {
            error "$::message_prefix: cannot read '$line' in $path"
        }
        if {$kind eq "port"} {
            set object [get_ports -quiet [exact $name]]
            if {[llength $object] != 1} {
                error "$::message_prefix: no port $name in $::env(DESIGN_NAME)"
            }
            set_power_activity -input_ports $object -activity $activity -duty $duty
        } elseif {$kind eq "pin"} {
            set object [get_pins -quiet [exact $name]]
            if {[llength $object] != 1} {
                error "$::message_prefix: no pin $name in $::env(DESIGN_NAME)"
            }
            set_power_activity -pins $object -activity $activity -duty $duty
        } else {
            error "$::message_prefix: cannot read '$line' in $path"
        }
        incr annotated
    }
    close $file
    if {![llength $window] || $annotated == 0} {
        error "$::message_prefix: $path gives no window or no activity"
    }
    list $window $annotated
}
