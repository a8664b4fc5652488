source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME).tcl
source $::env(FLOW_DIR)/scan.tcl

# SCAN SWAP
# Done first, so that the outline is sized for the scan flops.
scan_swap

# OUTLINE
# Standard cells and macros over the core give the utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $PLACE_SITE]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)_outline.tcl
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_width $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $PLACE_SITE
source $::env(MAKE_TRACKS)

# MACROS AND PINS
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)_macros.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)_pins.tcl

# TAPS
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

# POWER GRID
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)_pdn.tcl

# REPORTS
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "floorplan: utilization %.2f%%" $utilization]
report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
