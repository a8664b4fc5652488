read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# NETLISTS
write_verilog $::env(OUTPUT_NETLIST)
write_verilog -include_pwr_gnd $::env(OUTPUT_PG_NETLIST)

# ABSTRACT
# A partition's abstract of its final layout, to hold the view that the top
# was built with to the layout that is handed off.
if {[info exists ::env(OUTPUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}

# SCAN CHAINS
# Each chain is followed from its scan input port through buffers and
# inverters to the one scan input that the net reaches: a scan flop's SI, a
# hardened block's scan input, or a scan output port. Nothing is taken from
# the stitching report.
proc fail {message} {
    puts "handoff: $message"
    exit 1
}

# The kit's buffers, hold buffers and inverters, by name
proc repeater_inverts {master} {
    set name [$master getName]
    if {[regexp {^(BUF|HB|CKBUF)} $name]} {
        return 0
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return 1
    }
    return -1
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Scan inputs that a net reaches through repeaters, each as
# {kind object inversions}.
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match "$::env(SCAN_IN_PORT)\\\[*" $pin]} {
                    lappend found [list block $iterm $inversions]
                }
                continue
            }
            if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
                lappend found [list flop $inst $inversions]
                continue
            }
            set inverts [repeater_inverts $master]
            if {$inverts < 0} continue
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$inversions + $inverts}]]
            }
        }
    }
    return $found
}

# A scan flop whose output drives nothing is a spare and belongs in no chain.
proc drives_load {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

set flops_total 0
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[drives_load [[$inst findITerm QN] getNet]]} {
        incr flops_total
    } else {
        incr spares
    }
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp "^$::env(SCAN_IN_PORT)\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
        lappend ports [list $index $bterm]
    }
}
if {![llength $ports]} {
    fail "no $::env(SCAN_IN_PORT) ports"
}

set report [open $::env(SCAN_TRACE) w]
set chained {}
foreach item [lsort -integer -index 0 $ports] {
    lassign $item index bterm
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "chain $index: $name has no net"
    }
    set steps {}
    set inversions 0
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $index: net [$net getName] reaches [llength $loads] scan inputs after [llength $steps] steps"
        }
        lassign [lindex $loads 0] kind object through
        incr inversions $through
        switch $kind {
            port {
                set end [$object getName]
            }
            flop {
                set flop [$object getName]
                if {[dict exists $chained $flop]} {
                    fail "chain $index: $flop is reached a second time"
                }
                dict set chained $flop $index
                lappend steps "flop $flop"
                incr inversions
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} {
                    fail "chain $index: $flop drives no net"
                }
            }
            block {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                set out_pin [string map [list $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)] $pin]
                lappend steps "through [$inst getName] $pin $out_pin"
                set out [$inst findITerm $out_pin]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                    fail "chain $index: [$inst getName] $out_pin drives no net"
                }
                set net [$out getNet]
            }
        }
    }
    set flops [llength [lsearch -all $steps "flop *"]]
    puts $report "chain $index in $name out $end flops $flops inversions $inversions"
    foreach step $steps {
        puts $report "  $step"
    }
}
puts $report "scan flops $flops_total chained [dict size $chained] spare $spares"
close $report
puts "handoff: traced [llength $ports] chains through [dict size $chained] of $flops_total scan flops, $spares spare flops left out"
