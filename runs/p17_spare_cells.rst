P17: spare cells at both levels
===============================

Both levels were built again from synthesis to GDS at four threads with spare cell groups added
after the first global placement (``flow/spares.tcl``, settings in each level's flow settings).
The partition has 46 groups (690 cells, 75.8 um2) and the top 39 (585 cells, 64.3 um2), each
about 1% of the level's final cell area. The outlines are unchanged.

Tied clocks. The first build tied every input of the spare flops, the clock pin too, so that
they stood outside the clock tree. The layouts closed and the partition kept its figures, but
the timer counts such a flop as an unclocked register. The partition's constraints were read on
its final database and ``check_setup`` gave::

    Warning: There are 46 unclocked register/latch pins.

against nothing on the layout without spares, and sign-off's check of the constraints fails on
any such warning. The spare flops now hang on the clock like any register, with D, SI and SE
tied low. The partition is then clean, and the top gives the same three warnings as its layout
before the spares (two inputs without an input delay, one output without an output delay, nine
unconstrained endpoints).

dont_touch. Only the spare gates, the tie cells and the tie nets are dont_touch, because a tree
builder may refuse to rewire a dont_touch register on the clock. Ours did not: on a copy of the
placed partition with the 46 spare flops made dont_touch, the clock stage ran without a fault
and hung all 46 on register leaves. They are left free all the same, since nothing needs the
mark. The spare flops came through the tree, both repairs and the ECO stage unchanged: all 46 and 39 are still SDFHx1_ASAP7_75t_R, each on a
register leaf of the tree. No spare was resized, and none lies more than 8.4 um (partition) or
4.2 um (top) from where it was put, half of them within 0.8 um. With tied clocks they had been
dont_touch, and the tree builder ran without a fault, since it never saw them.

Bands. In the first build the groups whose grid points lay in the partition's north and south
unit bands were pushed out of them by up to 17.7 um, because the placer keeps a band to its own
unit's cells. Such a group now joins the band's unit.

Top placement. With tied clocks the top's placed slack was -4.2 ps on a joint estimator
multiplier path (``mantissa[1][3][5]`` to ``doppler_product[1][1][19]``, 18 levels of logic),
and -1.2 ps on the same netlist without the top's own spares. The top had been synthesized again
against the partition's new views (34,503 cells against 34,935). A synthesis aim of 50 ps in
place of 40 ps past the setup uncertainty gave +2.1 ps. With the flops on the clock the top met
at the placement with the old aim (+3.5 ps), so the aim stays at 40 ps.

.. list-table::
   :header-rows: 1

   * - Final layout
     - Before (CI4)
     - Tied clocks
     - Flops on the clock (kept)
   * - Partition setup, hold
     - +15.0 ps, +10.1 ps
     - +15.0 ps, +7.9 ps
     - +10.8 ps, +10.1 ps
   * - Partition cells, cell area, utilization
     - 57,039, 8,029.7 um2, 71.18%
     - 57,418, 8,070.8 um2, 71.40%
     - 57,110, 8,041.8 um2, 71.25%
   * - Top placed setup
     - +0.8 ps
     - -4.2 ps (+2.1 ps at a 50 ps aim)
     - +3.5 ps
   * - Top setup, hold
     - +3.6 ps, +9.4 ps
     - +4.2 ps, +9.7 ps (50 ps aim)
     - +4.7 ps, +10.3 ps
   * - Top cells, cell area, utilization
     - 43,545, 6,528.9 um2, 88.72%
     - 43,449, 6,529.4 um2, 88.72% (50 ps aim)
     - 44,739, 6,694.8 um2, 88.83%
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - Unclocked register pins (partition)
     - 0
     - 46
     - 0
   * - Flat setup at SS, hold at FF
     - +4.1 ps, +9.4 ps (F3)
     - not run
     - -2.1 ps, +10.1 ps

The partition's setup fell from +15.0 to +10.8 ps on a lane rotator path; the tied build with
the same spare points kept +15.0 ps, so this is the spread of the clock tree and repair rather
than a cell pushed aside. The top's cell area grew by 166 um2, of which 64.3 um2 are spares;
the rest is repair on the new netlist.

Flat timing fails. ``make flat-slow flat-fast`` on the kept layouts gave -2.1 ps at SS, on the
top's input ``res_out_ready[3]`` into ``u_beam_3/u_beam_ingest.sending_index_q[1]``::

    flat: slow ports setup -2.1 ps (res_out_* input, u_beam_3), hold 62.3 ps (scan_in* input, u_beam_0)
    flat: fast ports setup 158.3 ps (scan_out* output, u_beam_0), hold 18.5 ps (res_out_* input, u_beam_5)

The top now uses 396.0 ps of that path outside the partition, against 345.9 ps in run F3 and a
budget of 330 ps. The path passes a hold buffer at the top (``hold23176``, 34.6 ps) and three in
the partition, and the capturing register is clocked 54.5 ps before the top's mean arrival. The
clock trees of both levels came out longer than before (partition 251.2 to 268.3 ps against
244.7 to 263.6 ps, top up to 458.3 ps against 437.9 ps), and the top's registers' mean rose
from 420.6 to 443.3 ps at its clock stage. Every other port group keeps within about 10 ps of
run F3. This is not fixed here.

Checks on the kept layouts: ``make checks`` (the floorplan check with its new verdict that every
spare flop has its clock on the clock and every other input tied, and its fault run with one
spare flop's D pin open), ``make routed-checks``, ``make equivalence`` (both levels proved),
``make scan-shift`` (8 and 52 chains) and ``make scan-shift-fault`` all passed. Sign-off was run
on both levels with ``--only structure,placement,routing,electrical``; all four passed at each
level, before and after the flops went on the clock, and the structure check needed no entry
for the spares. The sign-off checks of equivalence, the RTL, timing, clocks, the constraints,
power, IR drop, DRC and LVS were not run with the spares, nor the flat budget table, the clock
report or the IR shares.
