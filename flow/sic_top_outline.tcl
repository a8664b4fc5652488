# The width follows from the six partitions and their channels, and the
# height from the partitions, the north margin and the strip.
set partition [[ord::get_db] findMaster $PARTITION_MASTER]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# The partition's pins lie on its own tracks of the pin layer. The pitch and
# each partition's x are whole track pitches, so that they lie on the top's
# tracks too and the router can reach them.
set pin_pitch [expr {double([[[[ord::get_db] getTech] findLayer $PARTITION_PIN_LAYER] getPitch]) / $dbu}]
set partition_pitch [expr {round(($partition_width + $PARTITION_CHANNEL) / $pin_pitch) * $pin_pitch}]
set partition_channel [expr {$partition_pitch - $partition_width}]

set tracks_per_um 0.0
foreach layer $STRIP_LAYERS {
    set pitch [expr {double([[[[ord::get_db] getTech] findLayer $layer] getPitch]) / $dbu}]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set strip_height [expr {ceil($STRIP_SIGNALS / $tracks_per_um / $STRIP_TRACK_SHARE / $row_height) * $row_height}]

set die_width [expr {6 * $partition_width + 5 * $partition_channel + 2 * $EDGE_MARGIN}]
set die_height [expr {ceil(($CORE_MARGIN + $strip_height + $STRIP_CHANNEL + $partition_height + $NORTH_MARGIN) / $row_height) * $row_height}]
set core_x0 [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set core_y0 [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
set core_x1 [expr {floor(($die_width - $CORE_MARGIN) / $site_width) * $site_width}]
set core_y1 [expr {floor(($die_height - $CORE_MARGIN) / $row_height) * $row_height}]
puts [format "outline: partitions %.3f x %.3f um at a pitch of %.3f um, strip %.2f um for %d signals" \
    $partition_width $partition_height $partition_pitch $strip_height $STRIP_SIGNALS]
