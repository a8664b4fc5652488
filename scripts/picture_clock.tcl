source [file join [file dirname [info script]] picture_display.tcl]
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# CLOCK NETS
# The clock wires and the partitions' outlines alone. The viewer draws every
# cell of the clock network with its clock tree cells, which would cover the
# wires at this scale, and M1 holds only the registers' clock pins.
set options [concat [display_options false $::standard_cell_controls] \
    [display_options false {Nets/Signal Nets/Power Nets/Ground Layers/M1}] [display_options true {Nets/Clock}]]
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
}
if {!$clock_nets} {
    error "picture: no clock net in $::env(DEF_FILE)"
}
# The tree lies in the strip under the partitions, which is drawn in equal
# sections from west to east with the partitions' clock pins above it.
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
set sections $::env(IMAGE_SECTIONS)
set width [expr {double([$die dx]) / $dbu / $sections}]
set top [expr {double($bottom) / $dbu + $::env(IMAGE_STRIP_OVERLAP)}]
for {set section 0} {$section < $sections} {incr section} {
    set x0 [expr {double([$die xMin]) / $dbu + $section * $width}]
    set image $::env(IMAGE_PANEL_DIR)/clock_$section.png
    save_image -area [list $x0 [expr {double([$die yMin]) / $dbu}] [expr {$x0 + $width}] $top] \
        -resolution $::env(IMAGE_RESOLUTION) {*}$options $image
    puts [format "picture: %s, x %.1f to %.1f um" $image $x0 [expr {$x0 + $width}]]
}
puts "picture: $clock_nets clock nets"
