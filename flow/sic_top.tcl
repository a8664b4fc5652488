# FLOORPLAN
# Six partitions in one row along the north edge at the partition pitch, the
# logic strip under them along the south edge.
set PLACE_SITE asap7sc7p5t
set PARTITION_MASTER sic_beam
set PARTITION_PATTERN {u_beam_(\d+)}   ;# partition index in the instance name
set PARTITION_CHANNEL 4.0              ;# plain channel between partitions, to a whole pin track
set PARTITION_PIN_LAYER M5
set EDGE_MARGIN 2.0                    ;# east and west, half a channel
set CORE_MARGIN 1.0                    ;# keeps the rails and straps off the die edge
set NORTH_MARGIN 4.0                   ;# port buffers for the beam pins
set STRIP_CHANNEL 4.0                  ;# between the strip and the partitions' south pins
set STAGE_BAND_HEIGHT 8.64             ;# each partition's register stage, under its south pins

# About 700 signals run east and west beside the estimator: the shared
# replica and command buses (118), the own command and return wires of three
# partitions (3 x 115) and the estimator's results to the register file at
# the west end (about 220). They take three quarters of the M4 and M6 tracks,
# and M2 stays with the strip's own cells.
set STRIP_SIGNALS 700
set STRIP_TRACK_SHARE 0.75
set STRIP_LAYERS {M4 M6}

# PINS
set IO_PLACER_H M4
set IO_PLACER_V M5
set WEST_PINS {desc_* rep_*}
set AXI_PINS {axi_*}
set AXI_SPAN 0.3                        ;# west share of the south edge for the AXI pins

# TAPS
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set MACRO_ROWS_HALO_X [expr {$PARTITION_CHANNEL / 2}]
set MACRO_ROWS_HALO_Y 0.54

# POWER GRID
# Strip cells on M1 rails doubled on M2, M5 and M6 straps in the strip, M7
# straps over everything that reach the partitions' M6 pins, and M8 and M9 for
# the supply. The via pitches keep V6 and V8 arrays inside the deck's spacing.
# Sign-off draws each partition's current at its centre, where the grid at
# pitches of 10.8 um on M7 and 21.6 um on M8 and M9 dropped VSS by 2.01%
# against the top's 2% (run S3); M7 and M8/M9 now stand twice as dense.
set SUPPLY_PIN_LAYER M9
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.4
set PDN_M7_WIDTH 0.544
set PDN_M7_SPACING 0.128
set PDN_M7_PITCH 5.4
set PDN_M8_WIDTH 1.6
set PDN_M8_SPACING 1.0
set PDN_M8_PITCH 10.8
set PDN_M9_WIDTH 1.6
set PDN_M9_SPACING 1.0
set PDN_M9_PITCH 10.8
set PDN_V6_CUT_PITCH 0.078
set PDN_V8_CUT_PITCH 0.114
set PARTITION_PDN_HALO 0.3

# PLACEMENT
# Repair took the port buffer of desc_valid out again, which sign-off's
# electrical check fails (run S3), so the nets between the top's ports and
# their buffers are kept as they are.
set KEEP_PORT_BUFFERS 1
set PLACE_DENSITY 0.70
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# SCAN
set SCAN_CHAINS 4
set SCAN_NOT_LAST {u_core_reset_sync.stage1_q* u_axi_reset_sync.stage1_q*}

# SPARE CELLS
# On a grid along the strip, and four groups in each of the descriptor queue,
# the scheduler and the register file, where a control change lands. The grid
# pitch is wider than in release 1.2 to keep about 1% of the cell area.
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
set SPARE_PITCH_X 37.0
set SPARE_PITCH_Y 12.8
set SPARE_UNIT_GROUPS 4
set SPARE_UNITS {
    descriptor_queue {^u_descriptor_queue\.}
    scheduler {^u_scheduler\.}
    register_file {^u_register_file\.}
}

# CLOCK TREE
# As in the partition. The partitions stay on the tree, which balances their
# own latency from their timing views.
set CLOCK_PORT clk
set CLOCK_SINK_MASTERS SDFH*
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CTS_MAX_SKEW 30
set CLOCK_WIRE_LAYER M5
set MIN_CLOCK_LAYER M4

# Delay in front of each partition's clock pin, in steps of one buffer
# placed in the channel under the pin. A buffer of the RVT set with its wire
# gave 28 ps at the slow corner, and five of the six partitions ended 15 ps
# past their aim, which the fast corner made 25 ps, and the top padded the
# north inputs' hold for it. The LVT buffer gives finer steps, and each step
# after the first is judged by the delay that the last one added.
set PARTITION_CLOCK_PIN clk
set PARTITION_DELAY_CELL BUFx2_ASAP7_75t_L
set PARTITION_DELAY_STEP 20            ;# first guess of one buffer at the slow corner
set PARTITION_DELAY_MAX 12
set PARTITION_DELAY_OFFSET 2.0         ;# below the partition's south edge

# The partitions' outputs to top pins had the least flat slack in run F1 (7 to
# 19 ps, against 20 ps and more on their inputs), so their registers are
# clocked a little ahead of the top's.
set PARTITION_CLOCK_OFFSET -10

# TIMING REPAIR
# The replica broadcast crosses about 420 um of the strip to the farthest
# partition's stage in one cycle. At the default price of area against slack,
# repair at global route left it 42 ps short on BUFx2 and BUFx3 repeaters,
# with 155% of the cells' area still free. The partitions fix the top's
# outline, so its repairs may spend 20% of area on 1% of the period.
set REPAIR_AREA_PER_PERIOD 20
set HOLD_MARGIN 5
# The top lost 35 ps from global to detailed route, mostly on the scan
# outputs' hold buffers, so its repair at global route aims that much higher.
set GROUTE_SETUP_MARGIN 25

# ROUTING
set ROUTING_ADJUSTMENTS {}
set ROUTE_SLACK_FLOOR -37          ;# 5% of the period
set ECO_SETUP_MARGIN 5
# Flat timing counts the top's port delays from the mean of every register,
# the partitions' too, which lies about 9 ps ahead of the top's own mean, so
# the top's last repair keeps 10 ps of hold in hand.
set ECO_HOLD_MARGIN 10
set ECO_ROUNDS 2
set FILL_CELLS {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}   ;# every threshold that the rows hold
