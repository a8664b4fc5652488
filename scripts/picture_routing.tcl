source [file join [file dirname [info script]] picture_display.tcl]
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set tech [ord::get_db_tech]

# DISPLAY
# A setting can hold for the pictures after it, so every picture sets all
# that it depends on. The supplies stay hidden everywhere, so that the signal wires
# can be seen.
set supplies {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
set wires {-display_option {Nets/Signal true} -display_option {Nets/Clock true}}
set cells [display_options true $::standard_cell_controls]
set no_cells [display_options false $::standard_cell_controls]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
proc only_layer {name} {
    set options {}
    foreach layer $::layers {
        lappend options -display_option [list "Layers/$layer" [expr {$layer eq $name}]]
    }
    return $options
}
proc all_layers {} {
    set options {}
    foreach layer $::layers {
        lappend options -display_option [list "Layers/$layer" true]
    }
    return $options
}

# PLACEMENT AND SIGNAL WIRES
set resolution $::env(IMAGE_RESOLUTION)
save_image -resolution $resolution {*}$supplies {*}$wires {*}$cells {*}[all_layers] $::env(IMAGE)
puts "picture: $::env(IMAGE)"

# STRIP BY LAYER
# The strip under the partitions, with the partitions' south pins, one layer
# a picture and without the cells, so that each layer's wires stand alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set y [[$inst getBBox] yMin]
        if {$bottom eq "" || $y < $bottom} {
            set bottom $y
        }
    }
}
if {$bottom eq ""} {
    error "picture: no hardened block in [$block getName] to find the strip under"
}
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double($bottom) / $dbu + $::env(IMAGE_STRIP_OVERLAP)}]]
puts [format "picture: strip x %.1f to %.1f um, y %.1f to %.1f um" {*}[lindex $area 0] {*}[lindex $area 2] {*}[lindex $area 1] {*}[lindex $area 3]]
# The cells are too small to draw at this scale, so the placement shows as
# its density map.
set density {-display_option {Nets/Signal false} -display_option {Nets/Clock false}
    -display_option {{Heat Maps/Placement Density} true}}
set image $::env(IMAGE_LAYER_DIR)/density.png
save_image -area $area -resolution $resolution {*}$supplies {*}$density {*}$cells {*}[only_layer M1] $image
puts "picture: $image"
set wires [concat $wires {-display_option {{Heat Maps/Placement Density} false}}]
foreach layer $::env(IMAGE_LAYERS) {
    if {$layer ni $layers} {
        error "picture: no routing layer $layer"
    }
    set image $::env(IMAGE_LAYER_DIR)/$layer.png
    save_image -area $area -resolution $resolution {*}$supplies {*}$wires {*}$no_cells {*}[only_layer $layer] $image
    puts "picture: $image"
}
