source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] activity.tcl]

# INPUTS
set message_prefix power
foreach name {DESIGN_NAME ACTIVITY POWER_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power: no $name given"
    }
}
check_inputs {LIB_FILES NETLIST SPEF_FILE SDC_FILE ACTIVITY}
if {[llength $::env(ACTIVITY)] != [llength $::env(POWER_RESULT)]} {
    error "power: [llength $::env(ACTIVITY)] activity files for [llength $::env(POWER_RESULT)] results"
}

set blocks {}
if {[info exists ::env(BLOCK_INSTANCES)]} {
    set blocks $::env(BLOCK_INSTANCES)
}

# DESIGN
load_design [list $::env(NETLIST)]
read_spef $::env(SPEF_FILE)
read_constraints

# PARASITICS
# A driver that has loads and no parasitics would count its pin loads only.
set bare 0
foreach driver [unannotated_drivers] {
    lassign $driver name loads
    if {$loads > 0} {
        puts "power: $name drives $loads loads without parasitics"
        incr bare
    }
}
if {$bare > 0} {
    error "power: $bare loaded drivers have no parasitics in $::env(SPEF_FILE)"
}

# POWER
set number {([-0-9.eE+]+)}
set figures_pattern "\"internal\": $number,\\s*\"switching\": $number,\\s*\"leakage\": $number,\\s*\"total\": $number"

proc group_figures {json group} {
    if {![regexp "\"$group\": .\\s*$::figures_pattern" $json -> internal switching leakage total]} {
        error "power: no $group group in the power report"
    }
    list $internal $switching $leakage $total
}

set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x64" *] -filter "lib_pin_name == clk"]
set pins_annotated {}
foreach activity_file $::env(ACTIVITY) result_file $::env(POWER_RESULT) {
    lassign [annotate $activity_file] window annotated
    if {[llength $pins_annotated] && $annotated != $pins_annotated} {
        error "power: $activity_file annotates $annotated pins and ports, the file before it $pins_annotated"
    }
    set pins_annotated $annotated

    # The clock pin of each SRAM must keep the activity of its gate's
    # pulses, not the free-running clock's that the timer gives a clock net.
    foreach pin $sram_pins {
        lassign [get_property $pin activity] density duty origin
        if {$origin ne "user"} {
            error "power: the clock pin [get_full_name $pin] takes $origin activity, not its own"
        }
    }

    with_output_to_variable design_json {report_power -format json -digits 6}
    set result [open $result_file w]
    puts $result "design $::env(DESIGN_NAME)"
    puts $result "window_ns [lindex $window 0] [lindex $window 1]"
    puts $result "annotated $annotated"
    puts $result "srams [llength $sram_pins]"
    foreach group {Total Sequential Combinational Clock Macro Pad} {
        puts $result "[string tolower $group] [group_figures $design_json $group]"
    }

    # A block's view carries no power, so the level's own cells are the
    # total less whatever the blocks' pins report.
    foreach block $blocks {
        set cell [get_cells -quiet [exact $block]]
        if {[llength $cell] != 1} {
            error "power: no block instance $block in $::env(DESIGN_NAME)"
        }
        with_output_to_variable json {report_power -instances $cell -format json -digits 6}
        if {![regexp $figures_pattern $json -> internal switching leakage total]} {
            error "power: no power of block $block"
        }
        puts $result "block $block $internal $switching $leakage $total"
    }
    close $result
    puts [format "power: %s %.3f mW over %.3f to %.3f ns, %d pins and ports annotated, %s" $::env(DESIGN_NAME) \
        [expr {1000 * [lindex [group_figures $design_json Total] 3]}] {*}$window $annotated $result_file]
}
