set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set corner $::env(CORNERS)
set clock [get_clocks $CLOCK_PORT]
set period [get_property $clock period]
set report [open $::env(CLOCK_REPORT) w]
proc say {line} {
    puts $::report $line
    puts "clock: $line"
}
say "$::env(DESIGN_NAME) at the $corner corner, clock $CLOCK_PORT of [format %.1f $period] ps, extracted parasitics"

# Mean of the early and late arrival of the rising clock edge at a pin, or
# the name of the clock that reaches it instead.
proc pin_arrival {pin} {
    with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
    if {[regexp "\\($::CLOCK_PORT \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    if {[regexp {\((\S+) \^\) r [-0-9.]+:[-0-9.]+} $text -> other]} {
        return $other
    }
    error "no rising clock arrival at [get_full_name $pin]: $text"
}

# INSERTION DELAY
# Sinks are the registers on the rising edge. Clock gates and macros are left
# out, and a partition in the top is counted through its clock pin below.
# Registers of a generated clock are counted apart.
set arrivals {}
set partitions {}
set generated {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set time [pin_arrival $pin]
    if {![string is double -strict $time]} {
        dict incr generated $time
        continue
    }
    if {[get_property $cell is_macro]} {
        if {[info exists PARTITION_MASTER] && [get_property $cell ref_name] eq $PARTITION_MASTER} {
            dict set partitions [get_full_name $cell] $time
        }
        continue
    }
    dict set arrivals [get_full_name $cell] $time
}
if {[dict size $arrivals] == 0} {
    error "no register clocked by $CLOCK_PORT"
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
say [format "insertion delay at %d registers: min %.1f, mean %.1f, max %.1f ps" \
    [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
dict for {name count} $generated {
    say "left out: $count registers on $name"
}

# PARTITION REGISTERS
# A partition's registers sit at its clock pin's arrival plus the mean latency
# of its own tree, taken from the partition's timing run at this corner. That
# run leaves out the port drivers, so its latency counts from the pin itself
# and is below this script's mean for the partition alone, which has the SDC's
# driver on clk (229.9 against 244.0 ps at the slow corner).
set offset_limit [expr {$period * $::env(PARTITION_OFFSET_PCT) / 100.0}]
set misses 0
if {[dict size $partitions]} {
    set file [open $::env(PARTITION_LATENCY)]
    set text [string trim [read $file]]
    close $file
    if {![string is double -strict $text]} {
        error "no latency in $::env(PARTITION_LATENCY): $text"
    }
    set partition_mean $text
    puts $report ""
    puts $report [format "Partition registers against the top's mean of %.1f ps, limit %.1f ps (%s%% of the period)" \
        $mean $offset_limit $::env(PARTITION_OFFSET_PCT)]
    puts $report [format "%-10s %10s %10s %10s %10s" instance "clock pin" partition registers offset]
    set furthest 0.0
    dict for {name pin_time} $partitions {
        set offset [expr {$pin_time + $partition_mean - $mean}]
        if {abs($offset) > abs($furthest)} {
            set furthest $offset
        }
        puts $report [format "%-10s %10.1f %10.1f %10.1f %+10.1f" $name $pin_time $partition_mean \
            [expr {$pin_time + $partition_mean}] $offset]
        if {abs($offset) > $offset_limit} {
            incr misses
            say [format "FAIL  %s registers %+.1f ps from the top's mean, beyond %.1f ps" $name $offset $offset_limit]
        }
    }
    if {$misses == 0} {
        say [format "PASS  %d partitions within %.1f ps of the top's mean, the furthest at %+.1f ps (partition latency %.1f ps)" \
            [dict size $partitions] $offset_limit $furthest $partition_mean]
    }
}

# PORT REGISTERS
# Every register that captures from an input or launches to an output of the
# core clock, with its arrival less the mean. Ports of another clock are
# counted and left out. At the top the register behind a partition pin is
# the partition's, placed by its clock pin as above.
proc register_offset {pin} {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $::arrivals $name]} {
        return [list $name [expr {[dict get $::arrivals $name] - $::mean}]]
    }
    if {[dict exists $::partitions $name]} {
        return [list [get_full_name $pin] [expr {[dict get $::partitions $name] + $::partition_mean - $::mean}]]
    }
    error "[get_full_name $pin] is no register of $::CLOCK_PORT"
}

set most 1000000
set port_registers {}
set other_clocks 0
foreach {side ends} [list input [find_timing_paths -from [all_inputs -no_clocks] -group_path_count $most -endpoint_path_count 1] \
                         output [find_timing_paths -to [all_outputs] -group_path_count $most -endpoint_path_count 1]] {
    foreach end $ends {
        set clock_name [get_full_name [get_property $end [expr {$side eq "input" ? "endpoint_clock" : "startpoint_clock"}]]]
        if {$clock_name ne $CLOCK_PORT} {
            incr other_clocks
            continue
        }
        set port [get_property $end [expr {$side eq "input" ? "startpoint" : "endpoint"}]]
        set register [get_property $end [expr {$side eq "input" ? "endpoint" : "startpoint"}]]
        lassign [register_offset $register] name offset
        regsub {\[\d+\]$} [get_full_name $port] {} group
        dict lappend port_registers "$side $group" [list $name $offset]
    }
}
if {[dict size $port_registers] == 0} {
    error "no port path on $CLOCK_PORT"
}

puts $report ""
puts $report "Port registers, arrival less the mean (ps)"
puts $report [format "%-6s %-22s %9s %8s %8s" side ports registers min max]
set all_offsets {}
foreach key [lsort [dict keys $port_registers]] {
    set offsets [lmap entry [dict get $port_registers $key] {lindex $entry 1}]
    lappend all_offsets {*}$offsets
    puts $report [format "%-6s %-22s %9d %+8.1f %+8.1f" {*}$key [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
say [format "port registers: %d paths, arrival less the mean from %+.1f to %+.1f ps%s" \
    [llength $all_offsets] [tcl::mathfunc::min {*}$all_offsets] [tcl::mathfunc::max {*}$all_offsets] \
    [expr {$other_clocks ? ", $other_clocks paths of other clocks left out" : ""}]]

puts $report ""
puts $report "Each port register (ps)"
dict for {key entries} $port_registers {
    foreach entry [lsort -real -index 1 $entries] {
        puts $report [format "%-6s %-22s %-60s %+8.1f" {*}$key {*}$entry]
    }
}
close $report
if {$misses} {
    exit 1
}
