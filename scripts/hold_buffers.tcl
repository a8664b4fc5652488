set message_prefix "hold buffers"
source [file dirname [info script]]/reading_session.tcl

# The flow repairs hold with the scan enable free, so that shift paths are
# repaired with the functional ones.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

proc is_hold_buffer {instance} {
    string match hold* [get_full_name $instance]
}

# The loads that a chain of hold buffers ends on, past every buffer of it.
proc chain_ends {instance} {
    set ends {}
    set output [get_pins -of_objects $instance -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set next [get_property $load instance]
        if {[is_hold_buffer $next]} {
            lappend ends {*}[chain_ends $next]
        } else {
            lappend ends $load
        }
    }
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $output] -filter "direction == output"] {
        lappend ends $port
    }
    return $ends
}

# CHAINS
# A chain starts at a hold buffer whose input no hold buffer drives.
set buffers [get_cells -quiet hold*]
if {![llength $buffers]} {
    error "hold buffers: no hold buffer in $::env(DESIGN_NAME)"
}
set report [open $::env(HOLD_REPORT) w]
puts $report "chain,chain_end,end,end_kind,start,start_kind,chain_buffers,path_buffers,slack,launch,capture,crpr,data,buffer_delay,hold,required"
set chains 0
set counted 0
foreach buffer $buffers {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] && [is_hold_buffer [get_property $driver instance]]} continue
    incr chains

    # The buffers of this chain, counted once.
    set members [list $buffer]
    for {set index 0} {$index < [llength $members]} {incr index} {
        set output [get_pins -of_objects [lindex $members $index] -filter "direction == output"]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[is_hold_buffer [get_property $load instance]]} {
                lappend members [get_property $load instance]
            }
        }
    }
    incr counted [llength $members]

    # The worst hold path into each end of the chain.
    foreach end [chain_ends $buffer] {
        # A chain that ends on a gate is timed through it.
        set paths [find_timing_paths -path_delay min -to $end -group_path_count 1]
        if {![llength $paths]} {
            set paths [find_timing_paths -path_delay min -through $end -group_path_count 1]
        }
        if {![llength $paths]} {
            error "hold buffers: no hold path through [get_full_name $end]"
        }
        set path [lindex $paths 0]
        set chain_end $end
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        set arrival [expr {[$path data_arrival_time] * 1e12}]
        if {[get_property $start is_port]} {
            set start_kind port
            set launch [port_launch min $start $end]
        } else {
            set start_kind [get_property [get_property $start instance] ref_name]
            set launch [clock_arrival [get_property $start instance] min]
        }

        # The buffers' own share of the data delay, pin to pin.
        set previous ""
        set buffer_delay 0.0
        set path_buffers 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set time [get_property $point arrival]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output" \
                    && [is_hold_buffer [get_property $pin instance]]} {
                set buffer_delay [expr {$buffer_delay + $time - $previous}]
                incr path_buffers
            }
            set previous $time
        }
        if {[get_property $end is_port]} {
            set end_kind port
        } else {
            set end_kind [get_property [get_property $end instance] ref_name]/[get_property $end lib_pin_name]
        }
        puts $report [join [list [get_full_name $buffer] [get_full_name $chain_end] [get_full_name $end] $end_kind [get_full_name $start] $start_kind \
            [llength $members] $path_buffers [format %.2f [expr {[$path slack] * 1e12}]] [format %.2f $launch] \
            [format %.2f [expr {[$path target_clk_delay] * 1e12}]] [format %.2f [expr {[$path check_crpr] * 1e12}]] \
            [format %.2f [expr {$arrival - $launch}]] [format %.2f $buffer_delay] \
            [format %.2f [expr {[$path margin] * 1e12}]] [format %.2f [expr {[$path data_required_time] * 1e12}]]] ,]
    }
}
close $report
if {$counted != [llength $buffers]} {
    error "hold buffers: the chains hold $counted of [llength $buffers] hold buffers"
}
puts "hold buffers: [llength $buffers] in $chains chains, $::env(HOLD_REPORT)"
