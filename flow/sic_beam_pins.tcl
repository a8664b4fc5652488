# PINS
# The beam streams leave by the north edge and everything else by the south
# edge. The clock pin is fixed at the middle of the south edge, where the
# top's tree meets every partition.
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer $IO_PLACER_V -location [list $clock_x 0] -force_to_die_boundary

set north {}
foreach pattern $NORTH_PINS {
    foreach port [get_ports $pattern] {
        lappend north [get_name $port]
    }
}
set south {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name ni $north && $name ne "clk"} {
        lappend south $name
    }
}
foreach port [all_outputs] {
    set name [get_name $port]
    if {$name ni $north} {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
