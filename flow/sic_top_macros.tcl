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

# PARTITION STAGES
# Each partition's own register stage (edge 2 of the broadcast, the first
# return stage) is held in a band of the strip under the partition's south
# pins. Left free, the placer pulls the stages towards the estimator and the
# strip's west end, up to 250 um from their partition, and the top then spends
# far more of the port budgets in some instances than in others.
set band_bottom [expr {round(($partition_y - $STAGE_BAND_HEIGHT) * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition} continue
    regexp $PARTITION_PATTERN [$inst getName] -> index
    set prefix "g_partition\[$index\].u_stage."
    set box [$inst getBBox]
    set region [odb::dbRegion_create $block stage_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $band_bottom [$box xMax] [$box yMin]
    set group [odb::dbGroup_create $region stage_$index]
    set members 0
    foreach cell [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$cell getName]]] == 0} {
            $group addInst $cell
            incr members
        }
    }
    if {!$members} {
        error "no stage cells of [$inst getName]"
    }
    puts [format "macros: stage of %s, %d cells, band %.2f um high" [$inst getName] $members $STAGE_BAND_HEIGHT]
}
