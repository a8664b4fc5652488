source $::env(SETTINGS)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok what} {
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Edge of a port's first pin: north, south, east or west.
proc pin_edge {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$::die yMax] - 100} { return [list north $x $y] }
    if {$y <= [$::die yMin] + 100} { return [list south $x $y] }
    if {$x <= [$::die xMin] + 100} { return [list west $x $y] }
    return [list east $x $y]
}

# UTILIZATION
# Cells and macros over the core, taps and endcaps aside, as the outline was sized.
if {"utilization" in $::env(CHECKS)} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    verdict [expr {abs($utilization - $CORE_UTILIZATION) <= 0.5}] \
        [format "utilization at the start %.2f%%, target %s%%" $utilization $CORE_UTILIZATION]
}

# OUTLINE OF THE TOP
# About 2:1, and plain channels of at most 8 um between the partitions.
if {"outline" in $::env(CHECKS)} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    verdict [expr {$ratio >= 1.8 && $ratio <= 2.2}] [format "outline %.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]
    set boxes {}
    foreach inst [macros_of $PARTITION_MASTER] {
        lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    set widest 0
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set widest [expr {max($widest, [lindex $boxes $i 0] - [lindex $boxes $i-1 1])}]
    }
    verdict [expr {[um $widest] <= 8.0}] [format "widest channel between partitions %.2f um" [um $widest]]
}

# MACROS
if {"macros" in $::env(CHECKS) && [info exists SRAM_MASTER]} {
    set srams [macros_of $SRAM_MASTER]
    verdict [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"
    set west [$core xMin]
    set east [$core xMax]
    set rows {}
    foreach inst $srams {
        set name [$inst getName]
        regexp $SRAM_BANK_PATTERN $name -> bank
        set box [$inst getBBox]
        if {[string match $SRAM_A_PATTERN $name]} {
            verdict [expr {[$inst getOrient] eq "MY" && [$box xMin] == $west}] \
                "$name is SRAM A in the west column, mirrored with its pins east ([$inst getOrient])"
        } else {
            verdict [expr {[$inst getOrient] eq "R0" && [$box xMax] == $east}] \
                "$name is SRAM B in the east column, in R0 with its pins west ([$inst getOrient])"
        }
        dict lappend rows $bank [$box yMin]
    }
    set previous ""
    foreach bank [lsort -integer [dict keys $rows]] {
        set heights [lsort -unique [dict get $rows $bank]]
        verdict [expr {[llength $heights] == 1}] "bank $bank's two SRAMs face each other"
        if {$previous ne ""} {
            verdict [expr {[lindex $heights 0] < $previous}] "bank $bank stands south of bank [expr {$bank - 1}]"
        }
        set previous [lindex $heights 0]
    }
}
if {"macros" in $::env(CHECKS) && [info exists PARTITION_MASTER]} {
    set partitions [macros_of $PARTITION_MASTER]
    verdict [expr {[llength $partitions] == 6}] "[llength $partitions] partitions"
    foreach inst $partitions {
        regexp $PARTITION_PATTERN [$inst getName] -> index
        set box [$inst getBBox]
        set x [expr {round($EDGE_MARGIN * $dbu + $index * ([$box getDX] + $PARTITION_CHANNEL * $dbu))}]
        set pin_pitch [[[[ord::get_db] getTech] findLayer $PARTITION_PIN_LAYER] getPitch]
        verdict [expr {[$inst getOrient] eq "R0" && abs([$box xMin] - $x) <= 3 * $pin_pitch \
                       && [$box yMax] == [$die yMax] - round($NORTH_MARGIN * $dbu)}] \
            "[$inst getName] in R0 at place $index of the row under the north margin"
        verdict [expr {[$box xMin] % $pin_pitch == 0}] "[$inst getName] on a whole $PARTITION_PIN_LAYER track pitch"
    }
}

# KEEP-OUTS
# No cell within MACRO_PIN_KEEPOUT of an SRAM pin face, and none in a channel
# between partitions.
if {"keepouts" in $::env(CHECKS)} {
    set zones {}
    if {[info exists SRAM_MASTER]} {
        foreach inst [macros_of $SRAM_MASTER] {
            set box [$inst getBBox]
            set depth [expr {round($MACRO_PIN_KEEPOUT * $dbu)}]
            if {[$inst getOrient] eq "MY"} {
                lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax] "pin face of [$inst getName]"]
            } else {
                lappend zones [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax] "pin face of [$inst getName]"]
            }
        }
    }
    if {[info exists PARTITION_MASTER]} {
        set boxes {}
        foreach inst [macros_of $PARTITION_MASTER] {
            lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
        }
        set boxes [lsort -integer -index 0 $boxes]
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            lappend zones [list [lindex $boxes $i-1 1] [lindex $boxes $i 2] [lindex $boxes $i 0] [lindex $boxes $i 3] "channel $i"]
        }
    }
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1 what
        set intruders 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr intruders
            }
        }
        verdict [expr {$intruders == 0}] "no cell in the keep-out at the $what ($intruders)"
    }
}

# PIN SIDES
if {"pins" in $::env(CHECKS)} {
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        lassign [pin_edge $bterm] edge x y
        if {[info exists NORTH_PINS]} {
            set wanted [expr {[matches $name $NORTH_PINS] ? "north" : "south"}]
            set ok [expr {$edge eq $wanted}]
        } else {
            if {[regexp {^(beam_in|res_out)_([a-z]+)\[(\d+)\]$} $name -> stream kind bit]} {
                set beam [expr {$kind eq "data" ? $bit / 32 : $bit}]
                set box [[$block findInst "u_beam_$beam"] getBBox]
                set ok [expr {$edge eq "north" && $x >= [$box xMin] && $x <= [$box xMax]}]
            } elseif {[matches $name $WEST_PINS]} {
                set ok [expr {$edge eq "west"}]
            } else {
                set ok [expr {$edge eq "south"}]
            }
        }
        if {!$ok} {
            lappend misplaced "$name ($edge)"
        }
    }
    verdict [expr {[llength $misplaced] == 0}] "every pin on its edge; misplaced: [lrange $misplaced 0 9]"
    set clock [$block findBTerm clk]
    lassign [pin_edge $clock] edge x y
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    verdict [expr {$edge eq "south" && abs($x - $middle) <= 0.1 * $dbu}] \
        [format "clock pin at the middle of the south edge (%.3f um)" [um $x]]
}

# ROUTING LAYERS
# Signal pins no higher than the top routing layer, supply pins on the top
# supply layer.
if {"layers" in $::env(CHECKS)} {
    set tech [[ord::get_db] getTech]
    set top_routing [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
    set high {}
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                    lappend supply_layers [$layer getName]
                } elseif {[$layer getRoutingLevel] > $top_routing} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    verdict [expr {[llength $high] == 0}] "signal pins at or under $MAX_ROUTING_LAYER; above: [lrange $high 0 4]"
    set supply_layers [lsort -unique $supply_layers]
    verdict [expr {$supply_layers eq [list $SUPPLY_PIN_LAYER]}] "supply pins on $SUPPLY_PIN_LAYER ($supply_layers)"
}

# SCAN CHAINS
# From each scan input, through SI and QN, to its scan output; every scan
# flop in exactly one chain, and every SE on scan_en. Spare flops stand
# outside the chains, on the clock, with every other input on a tie cell.
if {"chains" in $::env(CHECKS)} {
    set flops {}
    set spares {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[info exists SPARE_PREFIX] && [string match ${SPARE_PREFIX}_* [$inst getName]]} {
            lappend spares $inst
        } else {
            dict set flops [$inst getName] 0
        }
    }
    # Loads of a net, followed through the buffers and inverter pairs that
    # repair puts in, as pairs of kind and object.
    proc loads {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend found {*}[loads [[$inst findITerm Y] getNet]]
            } else {
                lappend found [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list bterm $bterm]
        }
        return $found
    }
    set lengths {}
    for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
        set port $chain
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set length 0
        set ended ""
        set last ""
        while {$ended eq ""} {
            set next ""
            foreach item [loads $net] {
                lassign $item kind load
                if {$kind eq "bterm"} {
                    if {[$load getName] eq "scan_out\[$port\]"} {
                        set ended "scan_out\[$port\]"
                    }
                } elseif {[pin_name $load] eq "SI"} {
                    set next $load
                }
            }
            if {$next eq ""} {
                if {$ended eq ""} { set ended "a dead end" }
                break
            }
            set inst [$next getInst]
            if {![dict exists $flops [$inst getName]]} {
                set ended "the spare flop [$inst getName]"
                break
            }
            if {[dict get $flops [$inst getName]]} {
                set ended "a loop"
                break
            }
            dict set flops [$inst getName] 1
            set last [$inst getName]
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        verdict [expr {$ended eq "scan_out\[$port\]"}] "chain $port runs from scan_in\[$port\] through $length flops to $ended"
        verdict [expr {![matches $last $SCAN_NOT_LAST]}] "chain $port does not end on a synchronizer's first stage"
        lappend lengths $length
    }
    set left [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
    verdict [expr {$left == 0}] "every scan flop is in a chain ($left left out)"
    verdict [expr {[tcl::mathfunc::max {*}$lengths] <= 1.05 * [tcl::mathfunc::min {*}$lengths] + 1}] "chains balanced ($lengths)"
    set enable [[$block findBTerm scan_en] getNet]
    set enabled 0
    foreach item [loads $enable] {
        lassign $item kind load
        if {$kind eq "iterm" && [pin_name $load] eq "SE" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
            incr enabled
        }
    }
    verdict [expr {$enabled == [dict size $flops]}] "scan_en reaches SE of all [dict size $flops] scan flops ($enabled)"
    set loose {}
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            set clock [expr {[$iterm getSigType] eq "CLOCK"}]
            if {$net eq "NULL" || $tied == $clock} {
                lappend loose "[$inst getName]/[pin_name $iterm]"
            }
        }
    }
    if {[info exists SPARE_PREFIX]} {
        verdict [expr {[llength $spares] > 0 && [llength $loose] == 0}] \
            "[llength $spares] spare flops with CLK on the clock and every other input tied; wrong: [lrange $loose 0 4]"
    }
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
exit 0
