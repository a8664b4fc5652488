set message_prefix "setup paths"
source [file dirname [info script]]/reading_session.tcl

proc kind {pin} {
    if {[get_property $pin is_port]} {
        return [expr {[string match scan_* [get_full_name $pin]] ? "scan port" : "port"}]
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $master]} {
        return sram
    }
    return register
}

# ENDPOINTS
set count $::env(SETUP_ENDPOINTS)
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    error "setup paths: no setup path"
}

set report [open $::env(SETUP_REPORT) w]
puts $report "endpoint,end_kind,startpoint,start_kind,slack,launch,capture,data,setup,crpr,hold_buffers,stages"
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_kind [kind $start]
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    if {[string match *port $start_kind]} {
        set launch [port_launch max $start $end]
    } else {
        set launch [clock_arrival [get_property $start instance] max]
    }

    set hold_buffers 0
    set stages 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        incr stages
        if {[string match hold* [get_full_name [get_property $pin instance]]]} {
            incr hold_buffers
        }
    }
    puts $report [join [list [get_full_name $end] [kind $end] [get_full_name $start] $start_kind \
        [format %.2f [expr {[$path slack] * 1e12}]] [format %.2f $launch] \
        [format %.2f [expr {[$path target_clk_delay] * 1e12}]] [format %.2f [expr {$arrival - $launch}]] \
        [format %.2f [expr {[$path margin] * 1e12}]] [format %.2f [expr {[$path check_crpr] * 1e12}]] \
        $hold_buffers $stages] ,]
}
close $report
puts "setup paths: [llength $paths] endpoints, worst [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] ps, $::env(SETUP_REPORT)"
