set ::clock_tree_built 1
source [file dirname [info script]]/stage_timing.tcl

set report [open $::env(SRAM_REPORT) w]
proc say {line} {
    puts $::report $line
    puts "sram: $line"
}
say "$::env(DESIGN_NAME) at [file rootname [file tail $::env(INPUT_DB)]], $parasitics"

proc rising_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc worst_slack {delay corner from to} {
    set paths [find_timing_paths -path_delay $delay -corner $corner {*}$from {*}$to -group_path_count 1]
    if {![llength $paths]} {
        error "sram: no $delay path for $from $to at $corner"
    }
    get_property [lindex $paths 0] slack
}

# REGISTER CLOCK ARRIVAL
# Mean over the scan flops, the level that the SRAMs' gates are hung at.
foreach corner $corners {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
        if {![string match SDFH* [get_property [get_property $pin instance] ref_name]]} continue
        set sum [expr {$sum + [rising_arrival $pin $corner]}]
        incr count
    }
    if {$count == 0} {
        error "sram: no scan flops found"
    }
    set register_mean($corner) [expr {$sum / $count}]
    say [format "registers at %s: mean clock arrival %.1f ps over %d flops" $corner $register_mean($corner) $count]
}

# EACH SRAM
# Clock arrival at its pin, the worst read path out of it at the slow corner,
# and the worst hold into its inputs at the fast corner.
set hold_floor $::env(SRAM_HOLD_FLOOR)
set failed 0
set srams [get_cells -hierarchical -filter "ref_name == $SRAM_MASTER"]
if {[llength $srams] != 8} {
    error "sram: expected 8 SRAMs, found [llength $srams]"
}
say "sram | clock at slow, fast (ps, from the registers' mean) | read setup slack at slow (ps) | input hold slack at fast (ps)"
foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
    set clock_pin [get_pins $sram/$SRAM_CLOCK_PIN]
    set slow [rising_arrival $clock_pin slow]
    set fast [rising_arrival $clock_pin fast]
    set setup [worst_slack max slow [list -from [list [get_cells $sram]]] {}]
    set hold [worst_slack min fast {} [list -to [get_pins $sram/* -filter "direction == input"]]]
    say [format "%s | %.1f (%+.1f), %.1f (%+.1f) | %.1f | %.1f" $sram $slow [expr {$slow - $register_mean(slow)}] \
        $fast [expr {$fast - $register_mean(fast)}] $setup $hold]
    if {$setup < 0 || $hold < $hold_floor} {
        set failed 1
    }
}

# GATE CELLS
set gate_buffer [expr {[info exists ::env(SRAM_GATE_BUFFER)] ? $::env(SRAM_GATE_BUFFER) : $SRAM_GATE_BUFFER}]
set gates 0
foreach sram $srams {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $sram]/$SRAM_CLOCK_PIN]] -filter "direction == output"]
    set cell [get_property [get_property $driver instance] ref_name]
    if {$cell ne $SRAM_CLOCK_GATE_CELL} {
        say "FAIL [get_full_name $sram] is clocked by $cell, not $SRAM_CLOCK_GATE_CELL"
        set failed 1
    }
    incr gates

    # Each gate hangs on a buffer of its own, which drives nothing else.
    set gate_clock ""
    foreach pin [get_pins -of_objects [get_property $driver instance]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set gate_clock [get_nets -of_objects $pin]
        }
    }
    set feed [get_pins -quiet -of_objects $gate_clock -filter "direction == output"]
    set loads [llength [get_pins -quiet -of_objects $gate_clock -filter "direction == input"]]
    set feed_cell [expr {[llength $feed] == 1 ? [get_property [get_property $feed instance] ref_name] : "none"}]
    if {$feed_cell ne $gate_buffer || $loads != 1} {
        say "FAIL [get_full_name $sram]'s gate is fed by $feed_cell with $loads loads, not by its own $gate_buffer"
        set failed 1
    } else {
        say "[get_full_name $sram]'s gate fed by [get_full_name [get_property $feed instance]] ($feed_cell) alone"
    }
}

set hold_buffers [llength [get_cells -quiet hold*]]
say "hold buffers: $hold_buffers"
close $report
if {$failed} {
    puts "sram: FAIL a read path misses setup, an SRAM input holds less than $hold_floor ps, or a gate is not as set"
    exit 1
}
puts "sram: PASS"
