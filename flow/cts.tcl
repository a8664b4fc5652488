source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

set block [ord::get_db_block]
set clock_net [$block findNet [get_name [get_nets -of_objects [get_ports $CLOCK_PORT]]]]

# SRAM CLOCK GATES
# Left on the clock, the SRAMs' gates get a tree of their own that is clocked
# well ahead of the registers, which costs hold buffers at every SRAM input.
# They are taken off for the build and joined to the nearest register leaf
# after. A hardened partition stays on the tree, which balances its own
# latency.
set gate_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![info exists SRAM_MASTER] || ![string match ICG* [[$inst getMaster] getName]]} continue
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $SRAM_MASTER} {
            lappend gate_pins $iterm
            $iterm disconnect
            break
        }
    }
}

# TREE
# The platform prices clock wires at 51 ohm/um. The tree is priced as M5
# wire instead, which has 19.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW -no_inverters

# Leaves are buffer outputs that reach scan flops directly. A leaf whose
# buffers lead back to a clock gate rather than to the port is gated, and
# never takes an SRAM.
proc ungated_driver {net clock_net} {
    while {$net ne $clock_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match $CLOCK_SINK_MASTERS [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]] || [ungated_driver $net $clock_net] eq ""} continue
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            dict set leaves [$net getName] [lrange [$driver getAvgXY] 1 2]
        }
    }
}
# Each gate gets a clock buffer of its own, fed from the net that drives the
# nearest leaf's input buffer and placed beside that buffer. The leaf buffer
# then sees neither the gate's 5.75 fF nor its wire, which made every register
# under it late, and the SRAM is clocked at about the level of the leaf input,
# as before.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set gate_index 0
foreach iterm $gate_pins {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    dict for {name xy} $leaves {
        set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set leaf_driver [[net_driver [$block findNet $best]] getInst]
    set leaf_input [[$leaf_driver findITerm A] getNet]
    set feed_driver [net_driver $leaf_input]
    if {$feed_driver eq "" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
        error "cts: [$leaf_input getName] has no buffer driving it"
    }
    set feed_net [[[$feed_driver getInst] findITerm A] getNet]
    $iterm connect $feed_net

    set dbu [$block getDbUnitsPerMicron]
    lassign [[$feed_driver getInst] getLocation] feed_x feed_y
    set gate [[$iterm getInst] getName]
    set pin $gate/[[$iterm getMTerm] getName]
    insert_buffer -buffer_cell $SRAM_GATE_BUFFER -load_pins [get_pins $pin] \
        -location [list [expr {double($feed_x) / $dbu}] [expr {double($feed_y) / $dbu}]] \
        -buffer_name sram_gate_buffer_$gate_index -net_name sram_gate_clock_$gate_index
    puts [format "cts: %s fed from %s by its own %s beside %s, nearest leaf %s %.1f um away" $pin \
        [$feed_net getName] $SRAM_GATE_BUFFER [[$feed_driver getInst] getName] $best \
        [expr {double($best_distance) / $dbu}]]
    incr gate_index
}

# PORT BUDGETS
# Counted from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree balances a hardened partition by the longest path of the
# partition's own tree, so the partition's registers are clocked ahead of the
# top's. Buffers in front of each partition's clock pin bring the mean arrival
# at its registers, at the slow corner, to the top registers' mean plus
# PARTITION_CLOCK_OFFSET.
proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at $pin: $text"
    }
    expr {($early + $late) / 2}
}
if {[info exists ::env(PARTITION_LATENCY)]} {
    set file [open $::env(PARTITION_LATENCY)]
    set partition_mean [string trim [read $file]]
    close $file
    set top_mean [mean_clock_arrival $CLOCK_PORT slow]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $PARTITION_MASTER} continue
        set name [$inst getName]
        set pin $name/$PARTITION_CLOCK_PIN
        set before [pin_arrival $pin slow]
        lassign [lrange [[$inst findITerm $PARTITION_CLOCK_PIN] getAvgXY] 1 2] x y
        set location [list [expr {double($x) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu - $PARTITION_DELAY_OFFSET}]]
        set buffers 0
        set step $PARTITION_DELAY_STEP
        set arrival $before
        while {$top_mean + $PARTITION_CLOCK_OFFSET - $partition_mean - $arrival > $step / 2} {
            if {$buffers == $PARTITION_DELAY_MAX} {
                error "$pin still early after $buffers buffers"
            }
            insert_buffer -buffer_cell $PARTITION_DELAY_CELL -load_pins [get_pins $pin] -location $location \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
            incr buffers
            estimate_parasitics -placement
            set step [expr {[pin_arrival $pin slow] - $arrival}]
            set arrival [pin_arrival $pin slow]
        }
        set after [pin_arrival $pin slow]
        puts [format "cts: %s %d delay buffers, pin %.1f -> %.1f ps, registers %.1f ps against the top's %.1f ps" \
            $pin $buffers $before $after [expr {$after + $partition_mean}] $top_mean]
    }
}
report_clock_skew -digits 1
report_stage cts_before_repair
report_hold cts_before_repair

# REPAIR
# The scan enable is left free here, so that the shift paths from flop to flop
# get hold buffers too. It has no input delay, so it times nothing else.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$::hold_repair_options
report_hold cts_shift_free
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts
report_hold cts
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
