set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP WIDTH
# A group stands in one row, centred on its point, with its two tie cells in
# the middle.
set masters {}
set group_width 0
foreach {name count level} $SPARE_CELLS {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the libraries"
    }
    dict set masters $name $master
    incr group_width [expr {$count * [$master getWidth]}]
}
foreach name [list $SPARE_TIE_HIGH $SPARE_TIE_LOW] {
    dict set masters $name [[ord::get_db] findMaster $name]
    incr group_width [[dict get $masters $name] getWidth]
}
set half_width [expr {$group_width / 2 + 1}]
set clock_net [$block findNet [get_name [get_nets -of_objects [get_ports $CLOCK_PORT]]]]

# Row that holds a group centred on x, y, clear of every blockage, or "".
proc group_row {x y} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {$x + $::half_width > [$box xMin] && $x - $::half_width < [$box xMax] \
                && $y >= [$box yMin] && $y < [$box yMax]} {
            return ""
        }
    }
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x - $::half_width >= [$box xMin] && $x + $::half_width <= [$box xMax] \
                && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return ""
}

# One group on a row: every spare input on one of the group's tie cells, every
# output open. Inverting cells sit on the high tie and the others on the low
# one, so that each spare output rests at 0. The flop's clock pin goes on the
# clock, because a register with a tied clock is an unclocked register to the
# timer, which no check of the constraints passes.
proc spare_group {group x row} {
    set site [[$row getSite] getWidth]
    set y [[$row getBBox] yMin]
    set ties {}
    foreach {level master_name} [list high $::SPARE_TIE_HIGH low $::SPARE_TIE_LOW] {
        set tie [odb::dbInst_create $::block [dict get $::masters $master_name] ${::SPARE_PREFIX}_${group}_tie_$level]
        set net [odb::dbNet_create $::block ${::SPARE_PREFIX}_${group}_$level]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        dict set ties $level [list $tie $net]
    }

    set cells {}
    foreach {master_name count level} $::SPARE_CELLS {
        regexp {^([^_]+)_} $master_name -> kind
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $::block [dict get $::masters $master_name] ${::SPARE_PREFIX}_${group}_${kind}_$index]
            set net [lindex [dict get $ties $level] 1]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "CLOCK"} {
                    $iterm connect $::clock_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            lappend cells $inst
        }
    }
    set middle [expr {[llength $cells] / 2}]
    set cells [linsert $cells $middle [lindex [dict get $ties high] 0] [lindex [dict get $ties low] 0]]

    # The placer keeps a unit's band to that unit's cells, so a group that
    # stands in a band joins the band's unit.
    set band ""
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set band [lindex [$region getGroups] 0]
            }
        }
    }

    set left [expr {($x - $::group_width / 2 - [[$row getBBox] xMin]) / $site * $site + [[$row getBBox] xMin]}]
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        if {$band ne ""} {
            $band addInst $inst
        }
    }
    return [llength $cells]
}

# POINTS
# A grid through the rows, and the middle of each unit's cells. A grid point
# that falls on a macro, a keep-out or a blockage gets no group.
set points {}
set columns [expr {max(1, round([$core dx] / ($SPARE_PITCH_X * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($SPARE_PITCH_Y * $dbu)))}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        if {[group_row $x $y] ne ""} {
            lappend points grid_${column}_$row $x $y
        }
    }
}
set grid_groups [expr {[llength $points] / 3}]

# A unit's registers (only these keep the unit's name) or macros are split by
# x into SPARE_UNIT_GROUPS parts of equal count, and a group stands at the
# middle of each part. A middle that falls outside the rows, or on a group
# already standing, moves to the nearest free place on a row.
proc clear_of_groups {x y} {
    foreach {name group_x group_y} $::points {
        if {abs($group_x - $x) < 2 * $::half_width && [group_row $x $y] eq [group_row $group_x $group_y]} {
            return 0
        }
    }
    return 1
}
set unit_parts [expr {[info exists SPARE_UNIT_GROUPS] ? $SPARE_UNIT_GROUPS : 1}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {unit pattern} $SPARE_UNITS {
    set members {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName] -> index]} continue
        set box [$inst getBBox]
        set key [expr {$index eq "" ? $unit : "${unit}_$index"}]
        dict lappend members $key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[dict size $members] == 0} {
        error "no cell matches the spare unit $unit ($pattern)"
    }
    dict for {key places} $members {
        set places [lsort -integer -index 0 $places]
        set parts [expr {min($unit_parts, [llength $places])}]
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {$part * [llength $places] / $parts}]
            set last [expr {($part + 1) * [llength $places] / $parts - 1}]
            set x_sum 0
            set y_sum 0
            foreach place [lrange $places $first $last] {
                incr x_sum [lindex $place 0]
                incr y_sum [lindex $place 1]
            }
            set count [expr {$last - $first + 1}]
            set x [expr {$x_sum / $count}]
            set y [expr {$y_sum / $count}]
            set candidates {}
            foreach row [$block getRows] {
                set box [$row getBBox]
                set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach shift {0 1 -1 2 -2 3 -3} {
                    set shifted [expr {$x + $shift * (2 * $half_width + $site_width)}]
                    set row_x [expr {max([$box xMin] + $half_width, min([$box xMax] - $half_width, $shifted))}]
                    lappend candidates [list [expr {abs($row_x - $x) + abs($row_y - $y)}] $row_x $row_y]
                }
            }
            set found ""
            foreach candidate [lsort -integer -index 0 $candidates] {
                if {[group_row {*}[lrange $candidate 1 2]] ne "" && [clear_of_groups {*}[lrange $candidate 1 2]]} {
                    set found [lrange $candidate 1 2]
                    break
                }
            }
            set name [expr {$parts == 1 ? $key : "${key}_$part"}]
            if {$found eq ""} {
                error "no row holds the spare group of $name"
            }
            lappend points $name {*}$found
        }
    }
}

# GROUPS
set report [open $::env(REPORT_DIR)/spares.txt w]
set cells 0
foreach {group x y} $points {
    incr cells [spare_group $group $x [group_row $x $y]]
    puts $report [format "%s %.3f %.3f" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

# Repair would remove or resize cells that drive nothing, so the spare gates,
# the tie cells and the tie nets are kept. The spare flops are left free,
# because a tree builder may refuse to rewire a kept register on the clock,
# and repair leaves them alone as clocked registers.
set area 0.0
foreach inst [$block getInsts] {
    if {![string match ${SPARE_PREFIX}_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$clocked} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match ${SPARE_PREFIX}_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "spares: %d groups (%d on the grid), %d cells, %.1f um2" \
    [expr {[llength $points] / 3}] $grid_groups $cells $area]
