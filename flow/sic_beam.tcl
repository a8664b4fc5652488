# FLOORPLAN
set PLACE_SITE asap7sc7p5t
set CORE_UTILIZATION 66            ;# standard cells with scan and macros over the core
set CORE_MARGIN 1.0                ;# room between the die edge and the rows for the pins' vias

# The width is chosen so that the top comes out TOP_ASPECT:1. Across, the top
# adds five 4 um channels and two 2 um edges to the six partitions. Down, it
# adds the 4 um north margin, the 25.65 um strip, the 4 um channel over it
# and its 1 um south core margin (see flow/sic_top.tcl).
set TOP_ASPECT 2.0
set TOP_EXTRA_WIDTH 24.0
set TOP_EXTRA_HEIGHT 34.65

# The outline was frozen at RTL freeze as the sum above gave it for the
# netlist of that commit (run P8). The sum is still printed, to show how far
# a later netlist has moved from it.
set FROZEN_CORE {83.052 230.850}

set NORTH_UNITS {u_beam_ingest.*}  ;# units of the band under the north pins
set SOUTH_UNITS {u_replica_input.* u_phase_ramp.* u_pass_control.*}
set BAND_MIN 5.4                   ;# least band, for the port buffers

# MACROS
set SRAM_MASTER fakeram_256x64
set SRAM_BANK_PATTERN {bank\D*(\d+)}    ;# bank index in the SRAM's instance name
set SRAM_A_PATTERN {*sram_a*}           ;# SRAM A of a bank, positions 0 and 1
set MACRO_PIN_KEEPOUT 1.08              ;# hard keep-out along the pin face, 20 sites
set MACRO_PIN_ZONE 4.32                 ;# soft blockage beyond it for hold buffers
set SRAM_CLOCK_PIN clk
set SRAM_CLOCK_GATE_CELL ICGx8DC_ASAP7_75t_L ;# 38 ps of slew into the clock pin at SS

# PINS
set IO_PLACER_H M4
set IO_PLACER_V M5
set NORTH_PINS {beam_in_* res_out_*}

# TAPS
# Rows stop MACRO_PIN_KEEPOUT short of the SRAM pin faces.
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set MACRO_ROWS_HALO_X $MACRO_PIN_KEEPOUT
set MACRO_ROWS_HALO_Y 0.54

# POWER GRID
# Partition supply pins are its M6 straps, which the top meets from M7. The
# drop is set by the rails' way to the nearest M5 strap: with each SRAM at
# 6.7 mW and the cells at the slow corner's default activity (about 150 mW in
# all), the estimate after placement gave 1.7% at an M5 pitch of 5.4 um and
# 1.0% at 2.7 um, against the 1% that the partition may take.
set SUPPLY_PIN_LAYER M6
set IR_MACRO_POWER {fakeram_256x64 0.0067}
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 2.7
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.4

# PLACEMENT
# Global routing of the placed partition overflowed 128 tracks at a density of
# 0.70 (M3 past the SRAM corners) and 45 at 0.62 with the wider pin zone.
set PLACE_DENSITY 0.62
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# SCAN
set SCAN_CHAINS 8
set SCAN_NOT_LAST {}

# SPARE CELLS
# Groups of spare cells for metal-only fixes: on a grid through the rows,
# between each bank's SRAMs, and at the middle of each lane's rotator and
# scaling registers and of its correlator's.
# The kit has no 2:1 multiplexer, so AO22 with the group's inverter on the
# select stands in. Each cell's tie sets its output to rest at 0.
set SPARE_PREFIX spare
set SPARE_CELLS {
    NAND2x1_ASAP7_75t_L 2 high
    NOR2x1_ASAP7_75t_L  2 high
    AOI21x1_ASAP7_75t_L 1 high
    OAI21x1_ASAP7_75t_L 1 high
    XOR2x2_ASAP7_75t_L  1 low
    INVx2_ASAP7_75t_L   1 high
    INVx4_ASAP7_75t_L   1 high
    BUFx2_ASAP7_75t_L   1 low
    BUFx4_ASAP7_75t_L   1 low
    AO22x1_ASAP7_75t_L  1 low
    SDFHx1_ASAP7_75t_R  1 low
}
set SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_L
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_L
set SPARE_PITCH_X 14.0
set SPARE_PITCH_Y 21.0
set SPARE_UNITS {
    bank {^g_bank\D*(\d+)\D*u_sram}
    lane {^g_lane\D*(\d+)}
    correlator {^g_correlator\D*(\d+)}
}

# CLOCK TREE
# LVT buffers only, no inverters, so that an SRAM's gate can take any ungated leaf.
# The skew bound keeps the registers on port paths near the mean arrival.
set CLOCK_PORT clk
set CLOCK_SINK_MASTERS SDFH*
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CTS_MAX_SKEW 30
set SRAM_GATE_BUFFER BUFx4_ASAP7_75t_L
set CLOCK_WIRE_LAYER M5
set MIN_CLOCK_LAYER M4

# TIMING REPAIR
set HOLD_MARGIN 5
set GROUTE_SETUP_MARGIN 0

# ROUTING
# Global route works on the full track capacity. With the platform's 0.25 on
# every layer it reported 264 tracks over the reduced capacity at the south
# band's edge, yet without it the overflow is gone and detailed routing ends
# with no violation.
set ROUTING_ADJUSTMENTS {}
set ROUTE_SLACK_FLOOR -37          ;# 5% of the period
set ECO_SETUP_MARGIN 5
# Hold inside the partition reads a few ps worse in place, behind the top's
# clock pin buffers, than alone, so the last repair keeps that much in hand.
set ECO_HOLD_MARGIN 8
set ECO_ROUNDS 2
set FILL_CELLS {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}   ;# every threshold that the rows hold
