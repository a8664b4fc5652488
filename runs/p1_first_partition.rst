P1: first partition layout
==========================

The first synthesis of the whole partition gave 49,319 cells (7,117 registers) against the
plan's 42,000, with a cell area of 7,447 um2 once the scan flops were in, against the plan's
estimate of 5,000 um2. At 66% utilization and the plan's width of 78 um the outline came out
78.0 x 262.7 um, not 78 x 207 um.

Global placement, before repair, read -383 ps. The worst path ended at `scan_out`: the chains
ended at the north end, far from the south pins. We turned the stitching so that both ends of
every chain sit at the south edge, which took the placed figure to -305 ps and, after repair and
detailed placement, to +16.2 ps with no negative endpoint.

The first detailed placement failed check_placement (DPL-0033): end caps and taps lay under
the maximum-density blockage beside the SRAM pin faces. The blockage is now soft and acts on
global placement only. Repair had also used the kit's weak `*xp*` cells, which are now barred
in every stage.

Not run: clock tree, routing, hold.
