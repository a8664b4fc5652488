# One line of figures for the stage, and its worst paths in the reports folder.
proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: wns %.1f ps, tns %.0f ps, cells %d, cell area %.1f um2, utilization %.2f%%" \
        $stage $wns $tns $cells $cell_area $utilization]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
        -digits 1 > $::env(REPORT_DIR)/${stage}_paths.txt
}

# Static drop of each supply net, fed along the supply pins as the parent
# feeds them, with the macros at the powers that the settings give.
proc report_supply_drop {macro_power} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_power $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
        }
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set volts [expr {$net_name eq "VDD" ? 0.63 : 0.0}]
        set sources $::env(REPORT_DIR)/${net_name}_sources.csv
        set file [open $sources w]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set horizontal [expr {[$box getDX] > [$box getDY]}]
                    set length [expr {$horizontal ? [$box getDX] : [$box getDY]}]
                    for {set step $dbu} {$step < $length} {incr step [expr {5 * $dbu}]} {
                        set x [expr {double($horizontal ? [$box xMin] + $step : ([$box xMin] + [$box xMax]) / 2) / $dbu}]
                        set y [expr {double($horizontal ? ([$box yMin] + [$box yMax]) / 2 : [$box yMin] + $step) / $dbu}]
                        puts $file "$x, $y, 0.2, $volts"
                    }
                }
            }
        }
        close $file
        analyze_power_grid -net $net_name -corner slow -vsrc $sources
    }
}

# Hold at the fast corner, on its own line.
proc report_hold {stage} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "%s: hold wns %.1f ps, tns %.0f ps" $stage $wns $tns]
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
        > $::env(REPORT_DIR)/${stage}_hold_paths.txt
}

# Signal nets with two or more pins and no wire.
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Detailed route with the router's report, and the count of its violations.
# The router writes no report through a link, so the path comes resolved.
proc route_in_detail {drc_report} {
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    return $violations
}

# Fill and decap cells in every free site, tied to the supplies.
proc fill_rows {fill_cells} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}
