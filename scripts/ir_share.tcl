set message_prefix ir
source [file join [file dirname [info script]] activity.tcl]

# POWER FIGURES
# Read before the layout, so that a missing figure fails at once.
proc read_figures {path keys} {
    set file [open $path]
    set text [read $file]
    close $file
    set figures {}
    foreach key $keys {
        if {![regexp -line "^$key (\[0-9.eE+-\]+)\$" $text -> value] || ![string is double -strict $value]} {
            error "no $key line in $path"
        }
        dict set figures $key $value
    }
    return $figures
}

# Without activity files the cells take their share of the sign-off figure
# in one case. With them, each file is a case with a result of its own, and
# every cell takes what the timer gives it under that activity.
set results $::env(IR_RESULT)
set activities {}
if {[info exists ::env(ACTIVITY)]} {
    set activities $::env(ACTIVITY)
    if {![llength $activities] || [llength $activities] != [llength $results]} {
        error "ir: [llength $activities] activity files for [llength $results] results"
    }
    foreach path $activities {
        if {![file readable $path]} {
            error "ir: missing activity file $path"
        }
    }
} elseif {[llength $results] == 1} {
    set signoff [read_figures $::env(SIGNOFF_POWER) {power macro_power}]
    set signoff_watts [dict get $signoff power]
    set signoff_macro_watts [dict get $signoff macro_power]
    set activities [list ""]
} else {
    error "ir: [llength $results] results without activity files"
}

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set corner $::env(CORNERS)
set supply_volts $::env(IR_SUPPLY_VOLTS)
if {[llength $corner] != 1 || ![string is double -strict $supply_volts]} {
    error "the drop takes one corner and its supply, not '$corner' at '$supply_volts'"
}

# LAYER RESISTANCE
# The platform's RC settings stop at M7, and the grid solver refuses the top's
# M8 and M9 without a resistance. They take the per-micron values of the
# platform's extraction rules at their minimum width.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# MACRO POWER
# The SRAMs take the settings' figure. The top takes each partition at the
# total power that the partition's own run found, the highest where that run
# had several cases.
set macro_power {}
if {[info exists IR_MACRO_POWER]} {
    set macro_power $IR_MACRO_POWER
}
if {[info exists PARTITION_MASTER]} {
    set partition_watts 0.0
    foreach path $::env(PARTITION_RESULT) {
        set partition_watts [expr {max($partition_watts, [dict get [read_figures $path power] power])}]
    }
    dict set macro_power $PARTITION_MASTER $partition_watts
}

set block [ord::get_db_block]
set macros 0
set macro_watts 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_power $master]} {
        error "no power given for [$inst getName] ($master)"
    }
    incr macros
    set macro_watts [expr {$macro_watts + [dict get $macro_power $master]}]
}

# The cells take their share of the sign-off total, and the macros the
# figures above, which are those the grids are sized for: an SRAM at full
# access, and a partition at its own total so found. The sign-off counts a
# gated SRAM at the workload's activity, so its macro figure may lie below the
# own one, never above it, and a sign-off figure of none or over the own one
# means that the report counts other macros, or none.
if {[info exists signoff_watts]} {
    if {$signoff_macro_watts <= 0 || $signoff_macro_watts > 1.05 * $macro_watts} {
        error [format "sign-off macro power %.2f mW against the own %.2f mW" \
            [expr {1000 * $signoff_macro_watts}] [expr {1000 * $macro_watts}]]
    }
    set cell_watts [expr {$signoff_watts - $signoff_macro_watts}]
    if {$cell_watts <= 0} {
        error [format "sign-off power %.2f mW leaves nothing for the cells" [expr {1000 * $signoff_watts}]]
    }
}

# SUPPLY SOURCES
# The flow's own drop estimate writes its sources at the slow supply, so the
# same model is written here at this corner's: a source every 5 um along each
# supply pin, as the parent feeds them.
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set file [open $::env(REPORT_DIR)/${net_name}_sources.csv w]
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
}

set scene [lindex [sta::scenes] 0]
set annotated_before {}
foreach result_path $results activity_path $activities {

    # CELL POWER
    # The design's power comes as internal, switching, leakage and total,
    # first for the whole and then for the sequential, combinational, clock,
    # macro and pad groups. The macros' own Liberty power gives way to the
    # figures above.
    if {$activity_path ne ""} {
        lassign [annotate $activity_path] window annotated
        if {[llength $annotated_before] && $annotated != $annotated_before} {
            error "ir: $activity_path annotates $annotated pins and ports, the file before it $annotated_before"
        }
        set annotated_before $annotated
    }
    set groups [sta::design_power $scene]
    set timer_cell_watts [expr {[lindex $groups 3] - [lindex $groups 19]}]
    if {$activity_path ne ""} {
        set cell_watts $timer_cell_watts
    }
    set scale [expr {$cell_watts / $timer_cell_watts}]

    # Without activity every cell keeps its default-activity share of the
    # workload's total. A cell without a Liberty view (tap, filler, decap)
    # has no power in any case, so one case never leaves a figure behind for
    # the next.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set watts [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
        if {$watts > 0} {
            set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}] -corner $corner
        }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_power $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
        }
    }
    set total_watts [expr {$cell_watts + $macro_watts}]

    # DROP
    set result [open $result_path w]
    puts $result "design $::env(DESIGN_NAME)"
    puts $result "corner $corner"
    puts $result "supply $supply_volts"
    if {$activity_path ne ""} {
        puts $result "activity $activity_path"
        puts $result "window_ns [lindex $window 0] [lindex $window 1]"
        puts $result "annotated $annotated"
    }
    puts $result "power $total_watts"
    puts $result "cell_power $cell_watts"
    if {$activity_path eq ""} {
        puts $result "default_cell_power $timer_cell_watts"
    }
    puts $result "macros $macros"
    puts $result "macro_power $macro_watts"
    if {$activity_path eq ""} {
        puts $result "signoff_macro_power $signoff_macro_watts"
    }
    set case [expr {$activity_path eq "" ? "" : "[file rootname [file tail $activity_path]]_"}]
    foreach net_name {VDD VSS} {
        set voltages $::env(REPORT_DIR)/${case}${net_name}_voltages.csv
        file delete $voltages
        analyze_power_grid -net $net_name -corner $corner -vsrc $::env(REPORT_DIR)/${net_name}_sources.csv \
            -voltage_file $voltages

        set supply [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
        set file [open $voltages]
        gets $file
        set worst ""
        while {[gets $file line] >= 0} {
            lassign [split $line ,] inst terminal layer x y volts
            set drop [expr {abs($volts - $supply)}]
            if {$worst eq "" || $drop > $worst} {
                set worst $drop
                set where [list $inst [string trim $x] [string trim $y]]
            }
        }
        close $file
        if {$worst eq ""} {
            error "no pin voltages in $voltages"
        }
        set percent [expr {100.0 * $worst / $supply_volts}]
        puts $result [format "drop %s %.4f %.4f %s %s %s" $net_name [expr {1000 * $worst}] $percent {*}$where]
        puts [format "ir: %s %s %.2f mV, %.2f%% of %.2f V, worst at %s (%s, %s um)" \
            $::env(DESIGN_NAME) $net_name [expr {1000 * $worst}] $percent $supply_volts {*}$where]
    }
    close $result
    if {$activity_path ne ""} {
        puts [format "ir: %s %s corner, %.1f mW, cells %.1f mW under %s (%d pins and ports), %d macros %.1f mW" \
            $::env(DESIGN_NAME) $corner [expr {1000 * $total_watts}] [expr {1000 * $cell_watts}] $activity_path \
            $annotated $macros [expr {1000 * $macro_watts}]]
    } else {
        puts [format "ir: %s %s corner, %.1f mW, cells %.1f mW (%.3f of %.1f mW default activity), %d macros %.1f mW" \
            $::env(DESIGN_NAME) $corner [expr {1000 * $total_watts}] [expr {1000 * $cell_watts}] $scale \
            [expr {1000 * $timer_cell_watts}] $macros [expr {1000 * $macro_watts}]]
    }
}
