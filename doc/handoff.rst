Integration notes
=================

Sabie-SIC reaches chip integration as two hardened levels. The beam partition ``sic_beam``
(85.104 by 233.010 um, eight 256x64 SRAMs) is placed six times in one row along the north edge
of the top level ``sic_top`` (534.544 by 267.840 um), whose logic strip runs along the south
edge. The chip takes ``sic_top`` whole: its GDS holds the six partitions, and its netlist
instantiates them as ``sic_beam`` blocks. Ports, registers and resets are specified in
Interface, and sizes, clocking and budgets in Plan.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts into
``build/handoff/LEVEL/``, and ``build/handoff/MANIFEST.csv``. It reads the final databases
and the partition's routed views but never makes them, so ``make route routed-views`` must run
first. The netlists and the scan chains come from a layout session on ``final.odb``
(``scripts/handoff.tcl``), and ``scripts/handoff.py`` copies the rest and checks it.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Contents
     - Made by
   * - ``LEVEL.gds``
     - both
     - Routed layout merged with the cells' layouts (the top's with the partition's)
     - ``make gds-LEVEL``
   * - ``LEVEL.def``
     - both
     - Final database after the ECO stage, with fill
     - ``make eco-LEVEL``
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - both
     - Final netlist without and with supply pins, written from ``final.odb``
     - ``make handoff``
   * - ``LEVEL.spef``
     - both
     - Parasitics of the final layout, for SS, TT and FF
     - ``make eco-LEVEL``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - both
     - Constraints of each mode, copied from ``constraints/``
     - committed
   * - ``LEVEL_scan_chains.txt``
     - both
     - Scan chains traced from ``final.odb``
     - ``make handoff``
   * - ``sic_beam.lef``
     - partition
     - Abstract of the final layout
     - ``make handoff``
   * - ``sic_beam_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - partition
     - Timing views at SS, TT and FF with the partition's clock tree
     - ``make routed-views``

The manifest gives each file's size, SHA-256, the target and script that made it, its source
in the build, the commit (``git rev-parse HEAD``) and whether the tree was dirty. The target
fails in these cases:

* A view or a source of one is missing or empty, or a file in the hand-off folder has no step
  that made it.
* A level's GDS stamp names another ``final.def`` than the one handed off, the partition's
  timing views were written from another ``final.odb`` or SPEF, or the top's GDS and clock
  tree were made with another partition GDS, LEF or timing view.
* The abstract written from the partition's ``final.odb`` differs from
  ``build/sic_beam/views/sic_beam.lef``, which the top was placed and routed against.
* A scan chain branches, opens, loops or leaves on another chain's port, or a scan flop that
  drives a load lies in no chain.

``make handoff-fault`` runs the checks on copies with one fault each (an empty Liberty view,
a missing SPEF, a GDS stamp with another DEF checksum, a partition chain on the wrong port and
an open scan input in partition chain 5) and passes only if each of them fails.

Parasitics
~~~~~~~~~~

ASAP7 has one set of extraction rules with a single density model, so each level has one
extraction, and the same SPEF serves SS, TT and FF. The ECO stage writes it from the database
that it saves. The sign-off command extracts afresh with the same rules, and the hand-off SPEF
is the flow's own copy.

Constraints
~~~~~~~~~~~

The SDC files of each mode are the committed ones, so ``views/`` holds no second copy. A
copy would only be compared with itself, and it could drift from ``constraints/``. The times
are in ps and the loads in fF. Every SDC sources ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which counts the port budgets from the mean clock arrival at the
registers: before the tree it gives ``-clock clk``, and after it adds ``-reference_pin`` on the
register clock pin nearest that mean. A timer without that file needs a procedure of the same
name and result. ``constraints/sic_top_flow_hold.sdc`` holds flow-only hold additions and is
not handed off.

Committed views
~~~~~~~~~~~~~~~

``views/`` holds the partition's LEF and three Liberty views and the scan chain descriptions
of both levels. ``make handoff-views`` copies them from ``build/handoff``. Each begins with a
comment line that names its generator, and the built file carries the same line, so the
sign-off command's ``rebuilt`` check (``signoff/sic_beam.toml``, ``signoff/sic_top.toml``)
compares them byte for byte, or within 1% for Liberty figures. After a rebuild the views are
refreshed with ``make handoff handoff-views`` and committed.

Partition abstract
------------------

The partition is placed in R0 at x = 2.016 + 89.088 p um and y = 30.830 um, for p = 0 to 5.
The channels between partitions are 3.984 um wide and plain. All signal pins are M5 shapes
of 0.024 by 0.084 um on the north or south edge. The partition pitch and each partition's x
are whole M5 pitches (48 nm), which keeps these pins on the top's M5 tracks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
     - x from the partition's west edge (um)
   * - ``beam_in_valid``, ``beam_in_ready``, ``beam_in_data[31:0]``
     - north
     - 34
     - 41.196 to 55.020
   * - ``res_out_valid``, ``res_out_ready``, ``res_out_data[31:0]``
     - north
     - 34
     - 27.180 to 49.932
   * - ``rep_valid``, ``rep_data[63:0]``
     - south
     - 65
     - 21.516 to 59.244
   * - ``cmd_*`` (pass, valid, offset, length, step, phase, amplitude)
     - south
     - 86
     - 24.108 to 56.268
   * - ``corr_valid``, ``corr_data[63:0]``
     - south
     - 65
     - 40.332 to 54.444
   * - ``win_count[13:0]``, ``win_full``
     - south
     - 15
     - 45.420 to 50.316
   * - ``stat_busy``, ``stat_hold``, ``stat_saturated``
     - south
     - 3
     - 41.676 to 47.148
   * - ``clk``, ``rst_n``, ``test_mode``
     - south
     - 3
     - 42.588, 44.844, 45.612
   * - ``scan_en``
     - south
     - 1
     - 8.364
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 16
     - 0.780 to 84.300, 33.324 to 52.620

The abstract obstructs M1 to M6 and the threshold layers over the whole outline, so the top
routes nothing below M7 over a partition and reaches the pins at the edge on M5. Around each
partition the top keeps these clear:

* rows, within 2.0 um east and west and 0.54 um north and south
* the top's M5 and M6 straps, within 0.3 um, because a strap ending on a partition strap of
  the other supply breaks M6 spacing
* the 4 um north margin, apart from the beam ports' buffers

Under the south edge the top's rows come to within 0.54 um, so the clock delay buffers and
the top's stages for each partition stand right under its pins. Each partition's register
stage (``g_partition[p].u_stage``) is held to a band 8.64 um high under partition p, and every
stage register of the final top lies within 66 um of its pin (run K1).

Inside the partition the SRAM pin faces have a hard keep-out of 1.08 um for their M4 pin
fan-out and a soft one of 4.32 um beyond it for hold buffers.

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are each 43 horizontal M6 straps, 0.288 um wide, from x = 1.026 to
84.078 um. A ``VDD`` and a ``VSS`` strap form a pair 0.096 um apart, and the pairs repeat
every 5.4 um. They are the top of the partition's grid of M1 rails doubled on M2, M5 straps at
a 2.7 um pitch and M6 straps at 5.4 um, and the M5 straps also take the SRAMs' M4 supply pins.
The top's vertical M7 straps (0.544 um wide, 5.4 um pitch) cross every partition and meet the
M6 pins through V6 arrays at a 0.078 um cut pitch. The top's own supply pins are its M9
straps, 49 shapes a rail.

Clocks
------

``clk`` enters at the middle of the top's south edge, and each partition's ``clk`` pin is at
the middle of its south edge. The partition's timing views carry its own tree as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``. The views session also
writes the mean arrival at the partition's registers from its clock pin, which the top's
clock stage reads. That mean is taken with the pin at the slew that the top's delay buffer
gives it in place (38 ps at SS, 27 ps at TT and 21 ps at FF).

.. list-table:: Partition clock tree in its routed views, from the clock pin (ps)
   :header-rows: 1

   * - Corner
     - Shortest path
     - Longest path
     - Mean at the registers
   * - slow (SS, 0.63 V, 100 C)
     - 217.5
     - 297.2
     - 247.6
   * - typical (TT, 0.70 V, 25 C)
     - 166.1
     - 222.7
     - 186.7
   * - fast (FF, 0.77 V, 0 C)
     - 135.7
     - 181.3
     - 152.7

The paths are at the smallest input slew of their tables, and the mean at the slews above.
The tree builder balances a block by its longest path, while the partition's registers sit
near the mean of their tree, so a tree built that way left the partitions' registers about
60 ps ahead of the top's (run P13). After the tree the top's clock stage therefore puts
BUFx2_ASAP7_75t_L buffers in the channel under each partition's clock pin, one at a time,
until the pin's arrival plus the partition's mean lies within half a step of the top
registers' mean less 10 ps. A step is the delay that the last buffer added, and 20 ps before
the first. The 10 ps favour the partitions' outputs to top pins, which had the least flat
slack in run F1. In the final top ``u_beam_3`` and ``u_beam_4`` have two buffers and the other
partitions one.

``make clock-report`` on the final layouts gives the following. The limit is 37.0 ps, 5% of
the period.

.. list-table:: Partition registers against the top's, slow corner (ps)
   :header-rows: 1

   * - Instance
     - Clock pin
     - Partition mean
     - Registers
     - Offset from the top's mean of 433.6
   * - ``u_beam_0``
     - 176.5
     - 247.6
     - 424.1
     - -9.5
   * - ``u_beam_1``
     - 172.5
     - 247.6
     - 420.1
     - -13.5
   * - ``u_beam_2``
     - 171.1
     - 247.6
     - 418.7
     - -14.9
   * - ``u_beam_3``
     - 186.2
     - 247.6
     - 433.8
     - +0.2
   * - ``u_beam_4``
     - 181.3
     - 247.6
     - 428.9
     - -4.7
   * - ``u_beam_5``
     - 172.7
     - 247.6
     - 420.3
     - -13.3

The clock stage aimed at the top's mean of 448.5 ps on placement parasitics, and the routed
top's mean came out 15 ps earlier, so the offsets spread from -14.9 to +0.2 ps around the aim
of -10 ps. The top's own registers see 422.8 to 443.4 ps of insertion delay at SS, and the
partition's 240.1 to 305.1 ps from its clock pin. At FF the furthest partition lies +7.0 ps
from the top's mean (``u_beam_3``). ``axi_clk`` is ``clk`` gated in ``clock_divider`` and
forwarded on ``axi_clk_out``, whose pin the AXI budgets count from.

Timing at the boundary
----------------------

The chip sees the top's port budgets, which are the required I/O delays, each with a
BUFx4_ASAP7_75t_R driver and a 5 fF load (Plan, 'Port budgets'). Inside, one set of partition
budgets serves all six instances. It was rebudgeted once, from the first flat timing run
(run F1), and the before-and-after table stands in Plan, 'Port budgets'.

.. list-table:: Partition port budgets in ``func`` (ps, from the mean register clock arrival)
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``rep_*``
     - 350
     -
   * - ``cmd_*``
     - 420
     -
   * - ``corr_*``, ``win_*``
     -
     - 250
   * - ``stat_*``
     -
     - 370
   * - ``rst_n``
     - 410
     -
   * - ``beam_in_*``
     - 400
     - 400
   * - ``res_out_*``
     - 330
     - 330
   * - ``scan_in*``, ``scan_out*``
     - 500
     - 500

In ``shift`` every partition port takes 2,200 ps, the top's 40% of the 5 ns shift period plus
the route across the strip. ``clk``, ``scan_en``, ``test_mode`` and the scan ports pass through
buffers only, and every other partition port is registered at the boundary.

``make flat`` times both levels as one design with every instance's parasitics and writes the
table of the time that each instance uses outside the partition against these budgets. Run F5
on the final layouts met in ``func`` in every instance: +4.7 ps of setup at SS, inside the top
(``u_correlation_collect.first_sum_q[0][63]`` to ``u_joint_estimator.product_shift[0]``),
and +8.1 ps of hold at FF, inside every partition. The least slack on a partition port is
+24.1 ps of setup at SS (``scan_out*`` of ``u_beam_0``) and +13.2 ps of hold at FF (``beam_in_*`` into
``u_beam_4``). In ``shift`` the forwarded ``axi_clk_out`` misses hold in flat timing (-21.3 ps
at SS, -12.3 ps at FF), which ``signoff/pending`` lists with its cause.

The top keeps within the budgets in nine of the twelve port groups. Three north groups stay over
after three attempts (run P16) and stand in ``signoff/pending``:

* ``beam_in_*`` inputs, 434.2 ps of 400 ps in ``u_beam_5``
* ``res_out_*`` inputs, 349.0 ps of 330 ps in ``u_beam_0``
* ``res_out_*`` outputs, 340.5 ps of 330 ps in ``u_beam_0``

Flat timing still meets on them, because the partition alone is timed more harshly than in
place. With the partitions timed by their views, the top reads the worst slack of each strip
group (``rep_*``, ``cmd_*``, ``corr_*``, ``win_*``, ``stat_*``) within 1.3 ps of flat timing,
the north inputs and ``scan_in*`` up to 5.5 ps lower, and ``scan_out*`` 17.0 ps higher (+41.1 ps
against +24.1 ps in ``u_beam_0``, run F5). The top's sign-off, which times the partitions by
their views, gave +21.4 ps of setup (``func`` at SS) and +3.9 ps of hold (``shift`` at FF) in
run S7, against +4.7 ps in the top's own logic under flat timing (run F5).

SRAM
----

The partition holds eight ``fakeram_256x64`` macros of the kit (16.72 by 42 um), 48 in all,
with every pin on M4 along one edge. The A column is mirrored so that its pins face east, and
the B column faces west. The kit gives a LEF and a typical Liberty only, in ns and pF, and no
layout. We therefore use these views:

* Timing at every corner uses the typical view, with its own cell arcs derated by 10% early
  and late in each mode's SDC. SRAM paths are estimates.
* Power counts the view's clock power plus 3 mW an SRAM at full access, about 6.7 mW each, and
  the IR drop rests on it. Both are estimates.
* The GDS has no layout for the SRAMs, so DRC, LVS and density over them rest on their LEF
  pins and obstructions. LVS treats them as black boxes compared at their pins.
* Simulation uses the project's own model, ``sim/fakeram_256x64.sv``.

Sign-off coverage of the layouts
--------------------------------

The sign-off command ran DRC and LVS on the final layouts as follows (runs S6 and S7, read
from each level's ``report.json``).

.. list-table::
   :header-rows: 1

   * - Check
     - ``sic_beam`` (S6)
     - ``sic_top`` (S7)
   * - DRC deck
     - flow's KLayout deck, 258 rules, on 44 of 216 windows of 10 um
     - 258 rules, on 292 of 1,458 windows
   * - DRC violations
     - 0
     - 0
   * - Markers in rules that stock blocks break too, not judged
     - 30,384 in 13 rules
     - 342,001 in 15 rules
   * - GDS against the database
     - every wire, via, pin and cell present
     - every wire, via, pin and cell present
   * - LVS
     - metal and vias traced to the cells' pins, 0 opens in 58,205 nets, 0 shorts, 324 ports
       labelled
     - traced likewise, 0 opens in 43,932 nets, 0 shorts, 765 ports labelled, partitions traced
       to their pins only
   * - Wells
     - every n-well reaches a tap
     - every n-well reaches a tap

ASAP7 has no LVS deck, so no device was extracted or compared, and each cell's layout is held
to the kit's. The DRC deck runs on a fifth of the die's 10 um windows (at least 36), and
another seed draws others. The kit has no antenna rules.

Power
-----

Power is the sign-off command's, at TT in ``func`` over the testbench's sustained workload
(``test=workload``), without glitch power.

.. list-table::
   :header-rows: 1

   * - Level
     - Total (mW)
     - SRAMs or partitions (mW)
     - Run
   * - ``sic_beam``
     - 62.0
     - 54.3 (eight SRAMs)
     - S6
   * - ``sic_top`` with its six partitions
     - 383.3
     - 371.9 (six partitions at 62.0)
     - S7

Static IR drop is limited to 3% a rail, shared as 1% inside the partition and 2% in the top,
because their drops add. The sign-off command takes ideal supplies at each level's own supply
pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - VDD
     - VSS
     - Share
   * - ``sic_beam`` (S6)
     - 43 M6 shapes a rail
     - 0.26%
     - 0.24%
     - 1%
   * - ``sic_top`` (S7)
     - 49 M9 shapes a rail
     - 0.76%
     - 0.82%
     - 2%

The two add to at most 1.06% on VSS. ``make ir-share`` estimates both levels together at
0.51% on VDD and 0.49% on VSS. The 3% starts at the top's M9 pins, so the chip's own drop to
those pins comes on top of it.

Scan and test controls
----------------------

Every register is an SDFH scan flop, and every clock gate is an ICGx1 whose test enable is
``scan_en``. The top has 52 chains on ``scan_in[51:0]`` and ``scan_out[51:0]`` on its south
edge. Chains 0 to 3 are the top's own, and chain c of partition p is chain 4 + 8p + c. The
table is from the chain descriptions that ``make handoff`` traced from the final layouts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Inversions, scan-in to scan-out
   * - 0
     - 2,013
     - 2,013
   * - 1 to 3
     - 2,014
     - 2,014
   * - 4 to 51 (partition chains 0 to 7)
     - 859
     - 961, 965, 1,091, 935, 1,047, 1,009, 987, 939

That is 49,287 scan flops. The 315 spare flops (46 in each partition and 39 in the top) are SDFH
flops as well and stay out of the chains. Each SDFH inverts from SI to QN, and repair has put
inverter pairs into some scan paths, so a chain with an odd count delivers its data inverted.
The scan chain descriptions list each chain's pins, length, inversions and registers from
scan-in, in the database's names. They are traced by following each scan input net through
buffers and inverters in ``final.odb``, and every chain of the partitions and the top is in the
order that the placement stage stitched. ``make scan-shift`` shifts a pattern through every
chain of the final netlists.

.. list-table::
   :header-rows: 1

   * - Control
     - ``func``
     - ``shift``
   * - ``test_mode``
     - 0
     - 1: the divider passes every ``clk`` pulse and both synchronized resets are held
       inactive
   * - ``scan_en``
     - 0
     - 1: flops shift and every clock gate is enabled
   * - ``clk``
     - 1.35 GHz
     - 200 MHz
   * - Scan ports
     - 50% of the ``clk`` period
     - 40% of the shift period

Both controls are held by case analysis at the ports of both levels. In ``shift`` the reset
pins are bounded by one shift period, without hold, because they only reach synchronizers held
inactive.

Spare cells
-----------

Both levels carry spare gates for metal-only fixes. Plan, 'Spare cells', gives where they
stand, how many there are of each and how a fix uses one. The final partition holds 46 groups
(690 cells) and the final top 39 (585 cells). Spare flops sit in no chain, and the scan trace
leaves out any scan flop whose output drives nothing.

Limitations and open items
--------------------------

* The SRAMs have no layout and a typical Liberty only. Their timing, power and IR drop are
  estimates, and DRC, LVS and density over them rest on the LEF.
* LVS traces metal to pins without extracting devices, and DRC runs on a sample of the
  windows.
* The top has no abstract or timing view of its own. The chip times it from its netlist and
  SPEF, with the partition's netlist and SPEF in each instance or with the partition's views.
* The SPEF of each level is one extraction for every corner.
* The SDC files need ``at_mean_arrival`` from the sign-off command's ``/opt/signoff/sdc.tcl``.
* Only ``func`` and ``shift`` are constrained. Capture with ``test_mode`` at 1 and ``scan_en``
  at 0 has no SDC of its own, and no ATPG has been run, so no fault coverage is known.
* Flat timing was not run at TT. In ``shift`` it misses hold at ``axi_clk_out`` (run F5).
* Three north port groups use more than their budgets outside the partition (run P16), and
  flat timing meets on them.
* The views read ``scan_out*`` 17 ps more optimistically than flat timing (run F5).
* Three control mutants survive in the partition (run S6) and none in the top, where one other
  mutant of 30 survives (run S7), and the bench leaves the cases that the README lists untested.
* Only four lanes per beam are built, and synthesis gives more cells than planned, within the
  locked ceilings.
