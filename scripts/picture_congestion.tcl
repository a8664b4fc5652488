source $::env(SETTINGS)
source [file join [file dirname [info script]] picture_display.tcl]
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# GLOBAL ROUTE
# As in the congestion report: the signal wires of the final layout are
# removed, so that the router routes every net of the final placement.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "picture: signal wires removed from $removed nets"
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
dict for {layers adjustment} $ROUTING_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose

# PICTURE
# The congestion map of all layers over the macros' outlines, without cells,
# wires or shapes.
set options [concat [display_options false $::standard_cell_controls] [display_options false {Nets/Signal Nets/Clock Nets/Power Nets/Ground}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
lappend options -display_option [list "Heat Maps/Routing Congestion" true]
foreach {option value} $::env(IMAGE_HEATMAP) {
    gui::set_heatmap Routing $option $value
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
puts "picture: $::env(IMAGE)"
