set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME).tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# LAYER RESISTANCE
# The platform's RC settings stop at M7, and the grid solver refuses the top's
# M8 and M9 without a resistance. They take the per-micron values of the
# platform's extraction rules at their minimum width.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# MACRO POWER
# The SRAMs take the settings' figure. The top takes each partition at the
# total power that the partition's own run found.
set macro_power {}
if {[info exists IR_MACRO_POWER]} {
    set macro_power $IR_MACRO_POWER
}
if {[info exists PARTITION_MASTER]} {
    set file [open $::env(PARTITION_RESULT)]
    set text [read $file]
    close $file
    if {![regexp -line {^power ([0-9.eE+-]+)$} $text -> watts]} {
        error "no power line in $::env(PARTITION_RESULT)"
    }
    dict set macro_power $PARTITION_MASTER $watts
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

# The design's power comes as internal, switching, leakage and total, first
# for the whole and then for the sequential, combinational, clock, macro and
# pad groups. The macros' own Liberty power gives way to the figures above.
set groups [sta::design_power [lindex [sta::scenes] 0]]
set cell_watts [expr {[lindex $groups 3] - [lindex $groups 19]}]
set total_watts [expr {$cell_watts + $macro_watts}]

# DROP
# The project's own estimate, fed along the supply pins, and then each pin's
# voltage from the same solution.
report_supply_drop $macro_power

# Supply voltage that the sources of a net were given.
proc source_volts {net_name} {
    set file [open $::env(REPORT_DIR)/${net_name}_sources.csv]
    set volts [string trim [lindex [split [gets $file] ,] 3]]
    close $file
    if {![string is double -strict $volts]} {
        error "no source voltage for $net_name"
    }
    return $volts
}
set nominal [source_volts VDD]

set result [open $::env(IR_RESULT) w]
puts $result "design $::env(DESIGN_NAME)"
puts $result "corner slow"
puts $result "power $total_watts"
puts $result "cell_power $cell_watts"
puts $result "macros $macros"
puts $result "macro_power $macro_watts"
foreach net_name {VDD VSS} {
    set voltages $::env(REPORT_DIR)/${net_name}_voltages.csv
    file delete $voltages
    analyze_power_grid -net $net_name -corner slow -vsrc $::env(REPORT_DIR)/${net_name}_sources.csv \
        -voltage_file $voltages -allow_reuse

    set supply [source_volts $net_name]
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
    set percent [expr {100.0 * $worst / $nominal}]
    puts $result [format "drop %s %.4f %.4f %s %s %s" $net_name [expr {1000 * $worst}] $percent {*}$where]
    puts [format "ir: %s %s %.2f mV, %.2f%% of %.2f V, worst at %s (%s, %s um)" \
        $::env(DESIGN_NAME) $net_name [expr {1000 * $worst}] $percent $nominal {*}$where]
}
close $result
puts [format "ir: %s %.1f mW, cells %.1f mW, %d macros %.1f mW" \
    $::env(DESIGN_NAME) [expr {1000 * $total_watts}] [expr {1000 * $cell_watts}] $macros [expr {1000 * $macro_watts}]]
