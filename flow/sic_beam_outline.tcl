# The height follows from the utilization and the width, and the width from
# the top's aspect: 6 W + extra width = aspect (H + extra height), where the
# core of width w = W - 2 margin holds the core area A. Both are snapped to
# whole sites and rows.
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set linear [expr {12 * $CORE_MARGIN + $TOP_EXTRA_WIDTH - $TOP_ASPECT * (2 * $CORE_MARGIN + $TOP_EXTRA_HEIGHT)}]
set core_width [expr {(-$linear + sqrt($linear * $linear + 24 * $TOP_ASPECT * $core_area)) / 12}]
set core_x0 [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set core_y0 [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "outline: the netlist needs a core of %.3f x %.3f um at %.0f%%" $core_width $core_height $CORE_UTILIZATION]
if {[info exists FROZEN_CORE]} {
    lassign $FROZEN_CORE core_width core_height
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
