# Display options for every kind of standard cell. The viewer takes only
# leaves of its display tree, so each kind is named.
set ::standard_cell_controls {
    "Instances/StdCells/Buffers/Inverters/Timing opt." "Instances/StdCells/Buffers/Inverters/Netlist"
    "Instances/StdCells/Combinational" "Instances/StdCells/Sequential" "Instances/StdCells/Level shifter"
    "Instances/StdCells/Clock tree/Buffer/Inverter" "Instances/StdCells/Clock tree/Clock gate"
    "Instances/Physical/Fill cell" "Instances/Physical/Endcap" "Instances/Physical/Welltap"
    "Instances/Physical/Tie high/low" "Instances/Physical/Antenna" "Instances/Physical/Cover"
    "Instances/Physical/Bump" "Instances/Pads/Input"
}

proc display_options {value controls} {
    set options {}
    foreach control $controls {
        lappend options -display_option [list $control $value]
    }
    return $options
}
