# PINS
# Beam p's streams sit on the north edge over partition p. Descriptors and
# replica enter on the west edge beside the strip, the AXI pins on the south
# edge under the strip's west end, and the clock at the middle of the south
# edge, where the tree starts.
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer $IO_PLACER_V -location [list $clock_x 0] -force_to_die_boundary

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

set placed_ports {clk}
for {set beam 0} {$beam < 6} {incr beam} {
    set names [port_names [list "beam_in_valid\[$beam\]" "beam_in_ready\[$beam\]" "res_out_valid\[$beam\]" "res_out_ready\[$beam\]"]]
    for {set bit [expr {32 * $beam}]} {$bit < 32 * ($beam + 1)} {incr bit} {
        lappend names "beam_in_data\[$bit\]" "res_out_data\[$bit\]"
    }
    set x0 [expr {round(($EDGE_MARGIN + $beam * $partition_pitch) / $pin_pitch) * $pin_pitch}]
    set x1 [expr {$x0 + $partition_width}]
    set_io_pin_constraint -pin_names $names -region top:$x0-$x1
    lappend placed_ports {*}$names
}

set west [port_names $WEST_PINS]
set_io_pin_constraint -pin_names $west -region left:0-[expr {$core_y0 + $strip_height}]
set axi [port_names $AXI_PINS]
set_io_pin_constraint -pin_names $axi -region bottom:0-[expr {$AXI_SPAN * $die_width}]
lappend placed_ports {*}$west {*}$axi

set south {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name ni $placed_ports} {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $south -region bottom:[expr {$AXI_SPAN * $die_width}]-$die_width
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
