# INPUTS
foreach name {LEF_FILES LIB_FILES TOP_DB} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "wires: missing $name file $file"
        }
    }
}
set output $::env(OUTPUT)
file mkdir [file dirname $output]

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL CLASSES
# By master: registers are the masters of the timer's registers, repeaters
# the Liberty buffers and inverters.
set register_masters {}
foreach cell [all_registers -cells] {
    dict set register_masters [get_property $cell ref_name] 1
}
if {![dict size $register_masters]} {
    error "wires: no register in [$block getName], so the cells are not linked to their Liberty"
}
set repeater_masters {}

# Only the data pin of a register counts as the end of a path, so that the
# scan stitching from a stage register is not taken for its data path.
set data_pin D

proc is_register {inst} {
    dict exists $::register_masters [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::repeater_masters $master]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        set repeater 0
        if {$lib_cell ne ""} {
            set repeater [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
        }
        dict set ::repeater_masters $master $repeater
    }
    dict get $::repeater_masters $master
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "wires: net [$net getName] has no routed wire"
    }
    return [$wire getLength]
}

# ROUTED PATH LENGTH
# The length along a net's routed wire from its driver to one load, without
# the branches to other loads (a stage register's output also feeds the scan
# input of the next register on its chain). Wire segments are split where
# another segment or a via meets them, and the pins are joined to the wire
# points that lie within their shapes.
proc route_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "wires: net [$net getName] has no routed wire"
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set segments {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set from [list [$point getX] [$point getY] [[$path cget -layer] getName]]
        while {[$iterator getNextShape $shape]} {
            set point [$shape cget -point]
            set to [list [$point getX] [$point getY] [[$shape cget -layer] getName]]
            lappend segments [list $from $to]
            set from $to
        }
    }
    set nodes {}
    foreach segment $segments {
        foreach node $segment {
            dict set nodes $node 1
        }
    }
    set edges {}
    foreach segment $segments {
        lassign $segment from to
        lassign $from x0 y0 layer0
        lassign $to x1 y1 layer1
        set inner {}
        if {$layer0 eq $layer1} {
            foreach node [dict keys $nodes] {
                lassign $node x y layer
                if {$layer ne $layer0 || $node eq $from || $node eq $to} {
                    continue
                }
                if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
                    || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
                    lappend inner [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
                }
            }
        }
        set chain [list $from]
        foreach item [lsort -integer -index 0 $inner] {
            lappend chain [lindex $item 1]
        }
        lappend chain $to
        for {set i 1} {$i < [llength $chain]} {incr i} {
            set a [lindex $chain $i-1]
            set b [lindex $chain $i]
            set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }
    return $edges
}

# The wire points that lie within a pin's box.
proc pin_nodes {edges iterm} {
    set box [$iterm getBBox]
    set found {}
    foreach node [dict keys $edges] {
        lassign $node x y layer
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend found $node
        }
    }
    if {![llength $found]} {
        error "wires: no routed point of net [[$iterm getNet] getName] lies on pin [pin_name $iterm]"
    }
    return $found
}

proc route_length {driver load} {
    set net [$driver getNet]
    set edges [route_graph $net]
    set distance {}
    foreach node [pin_nodes $edges $driver] {
        dict set distance $node 0
    }
    set targets [pin_nodes $edges $load]
    set open [dict keys $distance]
    set done {}
    while {[llength $open]} {
        set best [lindex $open 0]
        foreach node $open {
            if {[dict get $distance $node] < [dict get $distance $best]} {
                set best $node
            }
        }
        if {$best in $targets} {
            return [dict get $distance $best]
        }
        set open [lsearch -all -inline -exact -not $open $best]
        dict set done $best 1
        foreach edge [dict get $edges $best] {
            lassign $edge next length
            if {[dict exists $done $next]} {
                continue
            }
            set total [expr {[dict get $distance $best] + $length}]
            if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $total
            }
        }
    }
    error "wires: net [$net getName] has no routed path from [pin_name $driver] to [pin_name $load]"
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "input" && [$iterm isInputSignal]} {
            return $iterm
        }
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "wires: [$inst getName] has no $direction signal pin"
}

# A pin's name as the timer and the flat reports give it.
proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    lassign [pin_location $first] x0 y0
    lassign [pin_location $second] x1 y1
    expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}
}

# TRACES
# Back from a load through buffers and inverters to the cell that drives it,
# as {driver length total repeaters nets}: the routed length from that driver
# to the load, the whole length of the nets on the way, and their counts. The
# driver is a pin, or a top port.
proc trace_back {iterm} {
    set length 0
    set total 0
    set repeaters 0
    set nets 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "wires: [pin_name $iterm] is not connected"
        }
        incr nets
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return [list "port [[lindex [$net getBTerms] 0] getName]" $length $total $repeaters $nets]
            }
            error "wires: net [$net getName] has no driver"
        }
        set length [expr {$length + [route_length $driver $iterm]}]
        set total [expr {$total + [wire_length $net]}]
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $driver $length $total $repeaters $nets]
        }
        incr repeaters
        set iterm [signal_pin $inst input]
    }
}

# Forward from a driver through buffers and inverters to every other cell
# that it reaches, as a list of {load length total repeaters nets}.
proc trace_forward {iterm length total repeaters nets} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "wires: [pin_name $iterm] is not connected"
    }
    incr nets
    set total [expr {$total + [wire_length $net]}]
    set reached {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set to_load [expr {$length + [route_length $iterm $load]}]
        if {[is_repeater $inst]} {
            lappend reached {*}[trace_forward [signal_pin $inst output] $to_load $total [expr {$repeaters + 1}] $nets]
        } else {
            lappend reached [list $load $to_load $total $repeaters $nets]
        }
    }
    return $reached
}

# The register reached from an output, preferring one whose name matches the
# pattern. Where only gates are reached (the stage's reset gating of a valid
# bit), the search goes on through one gate, as {load length total repeaters
# nets gates}.
proc forward_register {iterm pattern} {
    set reached [trace_forward $iterm 0 0 0 0]
    foreach gates {0 1} {
        set registers {}
        foreach path $reached {
            set load [lindex $path 0]
            if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq $::data_pin} {
                lappend registers [concat $path $gates]
            }
        }
        foreach path $registers {
            if {[string match $pattern [pin_name [lindex $path 0]]]} {
                return $path
            }
        }
        if {[llength $registers]} {
            return [lindex $registers 0]
        }
        set beyond {}
        foreach path $reached {
            lassign $path load length total repeaters nets
            set inst [$load getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            lappend beyond {*}[trace_forward [signal_pin $inst output] $length $total $repeaters $nets]
        }
        set reached $beyond
    }
    error "wires: no register is reached from [pin_name $iterm]"
}

# PARTITION PORTS
# For an input: the stage register to the pin, and the hop that feeds that
# register. For an output: the pin to the stage register, and the hop from
# that register on.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_NAME)} {
        lappend partitions [list [$inst getName] $inst]
    }
}
if {![llength $partitions]} {
    error "wires: no instance of $::env(PARTITION_NAME) in [$block getName]"
}

set file [open $output w]
puts $file "instance,port,direction,register,wire_um,net_um,repeaters,nets,gates,distance_um,hop_register,hop_wire_um,hop_repeaters"
set count 0
foreach pair [lsort -index 0 $partitions] {
    lassign $pair instance inst
    foreach group $::env(PORT_GROUPS) {
        set matched 0
        foreach iterm [$inst getITerms] {
            set port [[$iterm getMTerm] getName]
            if {![string match $group $port] || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr matched
            set hop ""
            set hop_length ""
            set hop_repeaters ""
            set gates 0
            if {[$iterm isInputSignal]} {
                set direction input
                lassign [trace_back $iterm] stage length total repeaters nets
                if {[string match "port *" $stage]} {
                    error "wires: $instance/$port is driven by $stage"
                }
                if {[is_register [$stage getInst]]} {
                    lassign [trace_back [[$stage getInst] findITerm $data_pin]] hop hop_length - hop_repeaters
                } else {
                    set gates 1
                }
            } else {
                set direction output
                lassign [forward_register $iterm "*u_stage*"] stage length total repeaters nets gates
                # A valid bit that only enables a clock gate reaches no data pin beyond its stage.
                if {[catch {forward_register [signal_pin [$stage getInst] output] "*"} hop_path]} {
                    set hop "none"
                } else {
                    lassign $hop_path hop hop_length - hop_repeaters
                }
            }
            if {$hop ni {"" none} && ![string match "port *" $hop]} {
                set hop [pin_name $hop]
            }
            if {$hop_length ne ""} {
                set hop_length [format %.2f [expr {double($hop_length) / $dbu}]]
            }
            puts $file [join [list $instance $port $direction [pin_name $stage] \
                [format %.2f [expr {double($length) / $dbu}]] [format %.2f [expr {double($total) / $dbu}]] $repeaters $nets \
                $gates [format %.2f [distance $iterm $stage]] $hop $hop_length $hop_repeaters] ,]
            incr count
        }
        if {!$matched} {
            error "wires: no connected port of $instance matches $group"
        }
    }
}
close $file
puts "wires: $count partition ports traced in [llength $partitions] instances, written to $output"
