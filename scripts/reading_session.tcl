set ::clock_tree_built 1
source [file dirname [info script]]/stage_timing.tcl

# The port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read, so they are read again on the
# parasitics.
read_constraints
set_propagated_clock [all_clocks]

# A port's launch is the reference arrival that its input delay counts from,
# which the path's own figures leave out, so it is read from the report.
proc port_launch {delay start end} {
    with_output_to_variable text {
        report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded -digits 3
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]?\s*input external delay} $line -> input_delay time]} {
            return [expr {$time - $input_delay}]
        }
    }
    error "$::message_prefix: no input delay on the path from [get_full_name $start]"
}

# The rising arrival at a register's clock pin, early for hold, late for setup.
proc clock_arrival {instance delay} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return [get_property $pin arrival_${delay}_rise]
        }
    }
    error "$::message_prefix: no clock pin on [get_full_name $instance]"
}
