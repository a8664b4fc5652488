# ASAP7 has no scan flow in the tools, so scan is done on the database. Every
# DFFHQNxN becomes SDFHxN of the same threshold. Both have only QN, and SDFH
# inverts SI as it inverts D, so a chain inverts its data once per flop.

proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet [get_name [get_nets -of_objects [get_ports $::env(SCAN_ENABLE_PORT)]]]]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive threshold]} continue
        set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${threshold}"]

        # Rebuild the instance on the twin, keeping its name and nets.
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
}

# Chains are cut from the flops by location. The flops are split into as many
# vertical stripes of equal count as there are chains, and each stripe is
# walked as a loop around its centre from the south, so that both ends of a
# chain lie near the south edge where the scan pins are. A chain must not end
# on a flop that matches not_last (a synchronizer's first stage), so such a
# flop trades places with the one before it.
proc scan_stitch {chains not_last} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFHx* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    set flops [lsort -integer -index 1 $flops]
    set report [open $::env(SCAN_CHAIN_REPORT) w]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set x_sum 0
        set y_sum 0
        foreach flop $stripe {
            incr x_sum [lindex $flop 1]
            incr y_sum [lindex $flop 2]
        }
        set x_mid [expr {double($x_sum) / [llength $stripe]}]
        set y_mid [expr {double($y_sum) / [llength $stripe]}]

        # Angle from south (0) through west, north and east back to south.
        set ordered {}
        foreach flop $stripe {
            lassign $flop inst x y
            set angle [expr {atan2($x_mid - $x, $y_mid - $y)}]
            if {$angle < 0} {
                set angle [expr {$angle + 2 * acos(-1)}]
            }
            lappend ordered [list $angle $inst]
        }
        set ordered [lsort -real -index 0 $ordered]
        foreach pattern $not_last {
            if {[string match $pattern [[lindex $ordered end 1] getName]]} {
                set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
            }
        }

        set port $chain
        set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$port\]"]
        set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$port\]"]
        set previous [$scan_in getNet]
        foreach item $ordered {
            set inst [lindex $item 1]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The RTL ties the scan outputs low. Drop that driver and buffer the
        # last flop onto the port.
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                set loaded 0
                foreach term [$tie getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        set loaded 1
                    }
                }
                if {!$loaded} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $ordered end 1] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts $report "chain $port flops [llength $ordered] inversions [llength $ordered]"
        foreach item $ordered {
            puts $report "  [[lindex $item 1] getName]"
        }
    }
    close $report
    puts "scan: $total flops stitched into $chains chains"
}
