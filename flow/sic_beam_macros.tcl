# BANDS
# beam_ingest needs a band under the north pins, and the replica input, the
# phase ramp and pass control one over the south pins. Each band is sized
# from the flops of its units at the average cell area per flop and the
# placement density. The rest of the height goes into three equal gaps
# between the banks, which hold the lanes next to the banks that they use.
proc band_height {patterns} {
    upvar cell_area cell_area core_x0 core_x0 core_x1 core_x1 row_height row_height block block
    set flops 0
    set unit_flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        incr flops
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                incr unit_flops
                break
            }
        }
    }
    set area [expr {$cell_area * $unit_flops / $flops}]
    set height [expr {$area / ($core_x1 - $core_x0) / $::PLACE_DENSITY}]
    return [expr {max($::BAND_MIN, ceil($height / $row_height) * $row_height)}]
}
set north_band [band_height $NORTH_UNITS]
set south_band [band_height $SOUTH_UNITS]

# SRAM COLUMNS
# SRAM A of every bank stands in the west column, mirrored so that its pins
# face east, and SRAM B in the east column in R0 with its pins facing west.
# Bank b's pair is the b-th from the north. Every SRAM stands on a multiple
# of the M4 pitch so that its pins sit on M4 tracks.
set sram_master [[ord::get_db] findMaster $SRAM_MASTER]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set m4_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set stack_top [expr {floor(($core_y1 - $north_band) / $m4_pitch) * $m4_pitch}]
set gap [expr {(($core_y1 - $north_band) - ($core_y0 + $south_band) - 4 * $sram_height) / 3}]
if {$gap < 0} {
    error "the SRAM stack does not fit between bands of $north_band and $south_band um"
}
set pitch [expr {floor(($sram_height + $gap) / $m4_pitch) * $m4_pitch}]
set west_x $core_x0
set east_x [expr {$core_x1 - $sram_width}]
puts [format "macros: north band %.2f um, south band %.2f um, bank pitch %.3f um" $north_band $south_band $pitch]

set placed 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp $SRAM_BANK_PATTERN $name -> bank]} {
        error "no bank index in $name"
    }
    set y [expr {$stack_top - $bank * $pitch - $sram_height}]
    if {[string match $SRAM_A_PATTERN $name]} {
        place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 8} {
    error "expected 8 SRAMs, found $placed"
}

# PIN FACES
# No rows within MACRO_PIN_KEEPOUT of a pin face (tapcell cuts them), so the
# router can fan the M4 pins out. Beyond that, a soft blockage keeps global
# placement out of a strip where repair can later put the buffers that the
# SRAM inputs need for hold.
for {set bank 0} {$bank < 4} {incr bank} {
    set y0 [expr {$stack_top - $bank * $pitch - $sram_height}]
    set y1 [expr {$y0 + $sram_height}]
    set west_face [expr {$west_x + $sram_width + $MACRO_PIN_KEEPOUT}]
    set east_face [expr {$east_x - $MACRO_PIN_KEEPOUT}]
    create_blockage -soft -region [list $west_face $y0 [expr {$west_face + $MACRO_PIN_ZONE}] $y1]
    create_blockage -soft -region [list [expr {$east_face - $MACRO_PIN_ZONE}] $y0 $east_face $y1]
}

# UNIT BANDS
# beam_ingest stands under the north pins, and the replica input, the phase
# ramp and pass control over the south pins. Only registers keep their unit's
# name, so the bands hold those units' registers, and their logic follows.
# Left free, the placer puts beam_ingest halfway down the bank stack, next to
# its 128-bit buses to all four banks.
proc unit_band {name patterns x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "macros: $count registers in $name"
}
unit_band north_band $NORTH_UNITS $core_x0 $stack_top $core_x1 $core_y1
unit_band south_band $SOUTH_UNITS $core_x0 $core_y0 $core_x1 [expr {$stack_top - 3 * $pitch - $sram_height}]
