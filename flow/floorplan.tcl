source $::env(FLOW_DIR)/load.tcl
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

# SRAM CLOCK GATES
# An SRAM's clock pin takes 25 fF, which the RTL's ICGx1 drives with a slew of
# over 250 ps at SS. Each SRAM's gate is sized up and stands on the free sites
# of the clock pin's row nearest the pin face, held there, so that the gated
# clock's wire stays a few microns long.
if {[info exists SRAM_MASTER]} {
    set gate_master [[ord::get_db] findMaster $SRAM_CLOCK_GATE_CELL]
    set gate_width [$gate_master getWidth]
    set gates 0
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getName] ne $SRAM_MASTER} continue
        set pin [$sram findITerm $SRAM_CLOCK_PIN]
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$sram getName] is not clocked by a clock gate"
        }
        $gate swapMaster $gate_master

        lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
        set box [$sram getBBox]
        set row ""
        foreach candidate [$block getRows] {
            set row_box [$candidate getBBox]
            if {[$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax]
                && ([$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin])
                && min(abs([$row_box xMin] - $pin_x), abs([$row_box xMax] - $pin_x)) < 10 * $dbu} {
                set row $candidate
            }
        }
        if {$row eq ""} {
            error "no row beside the clock pin of [$sram getName]"
        }
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        if {[$row_box xMin] >= [$box xMax]} {
            set x [$row_box xMin]
            set step $site_width
        } else {
            set x [expr {[$row_box xMax] - $gate_width}]
            set step [expr {-$site_width}]
        }
        while {1} {
            set blocked 0
            foreach other [$block getInsts] {
                if {![$other isPlaced] || $other eq $gate} continue
                set other_box [$other getBBox]
                if {[$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]
                    && [$other_box xMin] < $x + $gate_width && [$other_box xMax] > $x} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} break
            set x [expr {$x + $step}]
            if {$x < [$row_box xMin] || $x + $gate_width > [$row_box xMax]} {
                error "no free sites for the clock gate of [$sram getName]"
            }
        }
        $gate setOrient [$row getOrient]
        $gate setLocation $x [$row_box yMin]
        $gate setPlacementStatus FIRM
        puts [format "floorplan: %s as %s at (%.3f, %.3f), %.2f um from its SRAM's clock pin" [$gate getName] \
            $SRAM_CLOCK_GATE_CELL [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] \
            [expr {double(abs($x - $pin_x) + abs([$row_box yMin] - $pin_y)) / $dbu}]]
        incr gates
    }
    if {$gates != 8} {
        error "expected 8 SRAM clock gates, placed $gates"
    }
}

# POWER GRID
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)_pdn.tcl

# REPORTS
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "floorplan: utilization %.2f%%" $utilization]
report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
