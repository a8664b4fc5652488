# PARTITIONS
# All six in R0 along the north edge, partition p at the p-th pitch from the
# west, under the north margin.
set partition_y [expr {$die_height - $NORTH_MARGIN - $partition_height}]
set placed 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition} continue
    set name [$inst getName]
    if {![regexp $PARTITION_PATTERN $name -> index]} {
        error "no partition index in $name"
    }
    set x [expr {round(($EDGE_MARGIN + $index * $partition_pitch) / $pin_pitch) * $pin_pitch}]
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 6} {
    error "expected 6 partitions, found $placed"
}

# NORTH MARGIN
# Only the beam pins' buffers belong here. A soft blockage keeps global
# placement out, and the port buffers are put in afterwards.
create_blockage -soft -region [list $core_x0 [expr {$partition_y + $partition_height}] $core_x1 $core_y1]
