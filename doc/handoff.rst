Integration notes
=================

Sabie-SIC reaches chip integration as two hardened levels. The beam partition ``sic_beam``
(85.104 by 233.010 um, eight 256x64 SRAMs) is placed six times in one row along the north edge
of the top level ``sic_top`` (534.544 by 267.840 um), whose logic strip runs along the south
edge. The chip takes ``sic_top`` whole: its GDS holds the six partitions, and its netlist
instantiates them as ``sic_beam`` blocks. Ports, registers and resets are specified in
Interface, and sizes, clocking and budgets in Plan.

Release 1.5
-----------

Release 1.5 is an all-layer release of the top. It mends the scheduler's count of the beats
after a missing ``rep_last`` (Interface, 'Replica'), and the top was synthesized and laid out
again from the mended RTL (run G4). The partition is that of release 1.4, and the chip takes
both levels from ``build/handoff/sic_beam/`` and ``build/handoff/sic_top/``, which sign-off run
S20 passed at both levels.

* The partition's LEF, GDS, timing views, latency and scan chains are those of release 1.4.
* The partitions get no clock delay buffer in the top, as in release 1.3 (Clocks).
* The top's cells and scan chains differ from release 1.4's, and every spare cell is free
  (Spare cells).
* The SDC files of both modes are those of releases 1.1 to 1.4.
* Three north port groups use more than their budgets, where release 1.4 had four, and the
  beam outputs are back within theirs (Timing at the boundary). Flat timing meets on all of
  them.

Release 1.4
-----------

Release 1.4 is an all-layer release. It repairs three RTL defects seen at the ports, in the
scheduler's limit, the cancellation term and the handling of replica errors (Interface,
'Scheduling', 'Numeric formats' and 'Replica'). Both levels were synthesized from the repaired
RTL and laid out again (run G3). The chip takes both from ``build/handoff/sic_beam/`` and
``build/handoff/sic_top/``, which sign-off run S19 passed at both levels.

* The partition's floorplan and outline are those of release 1.1. Its pins were placed again
  for the new netlist (Partition abstract), so its LEF, GDS, timing views, latency and scan
  chains are new, and the top must be built against this abstract.
* Every partition again has one clock delay buffer in the top (Clocks).
* The top was synthesized and laid out again. Its cells and scan chains differ from release
  1.3's, and every spare cell is free (Spare cells).
* The SDC files of both modes are those of releases 1.1 to 1.3.
* Four north port groups now use more than their budgets, where release 1.3 had three (Timing
  at the boundary). Flat timing meets on all of them.

Release 1.3
-----------

Release 1.3 is an all-layer release with the function of release 1.2. BEAM_DISABLE at 0x030
(Interface, 'Beam disable') is now part of the RTL, and both levels were rebuilt from it, so
the chip takes both from ``build/handoff/sic_beam/`` and ``build/handoff/sic_top/`` again.

* The partition's floorplan, pins, outline and LEF are those of release 1.1. Its clock tree
  changed around the SRAM gates (SRAM, 'Clock gates'), so its GDS, timing views, latency and
  scan chains are new. Its registers sat a few picoseconds ahead of the top's, and no
  partition had a clock delay buffer in the top.
* The top was synthesized and laid out again. Its cells, scan chains and spare groups differ
  from release 1.2's, and every spare cell is free (Spare cells).
* The SDC files are those of releases 1.1 and 1.2.
* With BEAM_DISABLE at 0 the top behaves as release 1.1 at every port.

Release 1.2
-----------

Release 1.2 adds BEAM_DISABLE at 0x030 (Interface, 'Beam disable'), which takes beams out of
cancellation. It is a metal-only ECO of the routed top of release 1.1 (``make eco-top``,
``flow/eco_beam_disable.tcl``), so the chip takes the top of release 1.2 from
``build/handoff/sic_top_eco/`` and keeps the partition of release 1.1 unchanged: its GDS, LEF,
timing views and scan chains are those of release 1.1.

* Cells, their places, the pins, the outline, the clock tree and the supply layers M8 and M9
  are those of release 1.1. Only signal wires and vias on M1 to M7 changed, on the nets that
  the change touched and some of their neighbours (Spare cells below).
* The top's scan chain 1 takes the eight new flops after ``counter_q[4][8]`` of the register
  file and now has 2,022 flops. ``views/sic_top_eco_scan_chains.txt`` gives the order, and the
  inversions still equal the flops.
* The SDC files are those of release 1.1. The top's hand-off names them
  ``sic_top_eco_func.sdc`` and ``sic_top_eco_shift.sdc``.
* With BEAM_DISABLE at 0 the top behaves as release 1.1 at every port. A packet then still
  waits for every beam of its mask.

Release 1.1
-----------

Release 1.1 differs from release 1.0 as follows, and the sections named give the figures of
both releases.

* Each of the partition's eight SRAMs is clocked by a gate of its own, so its clock toggles
  only on an access (SRAM, 'Clock gates'). Power over the workload falls by more than 40% at
  both levels, and the SRAMs' clock load now steps at the start of a cancel pass (Power).
* The partition was laid out again. Its pins moved along their edges, and its clock tree,
  timing views and scan chains changed (Partition abstract, Clocks, Scan and test controls).
* Every partition has one clock delay buffer in the top, and the partitions' registers now
  sit a few picoseconds after the top's rather than before them (Clocks).
* In ``shift`` the forwarded ``axi_clk_out`` is a generated clock and the AXI ports are timed
  against it, so flat timing meets in both modes (Clocks, Timing at the boundary).
* Four north port groups use more than their budgets, where release 1.0 had three (Timing at
  the boundary).
* The top's repairs may spend more area for each picosecond of slack, which took its cell area
  from 6,533.7 um2 (run S7) to 6,690.2 um2 (run S11).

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
name and result.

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

Apart from ``clk``, the pin placer sets each pin's position along its edge, so the positions
follow the netlist and the placement. Those of release 1.1 (run G1) differed from release 1.0
on most ports and served until release 1.3. Release 1.4 (run G3) placed them again for its new
netlist, and the top must be built against the abstract of the same run.

.. list-table:: Partition pins of run G3
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
     - x from the partition's west edge (um)
   * - ``beam_in_valid``, ``beam_in_ready``, ``beam_in_data[31:0]``
     - north
     - 34
     - 34.764 to 52.812
   * - ``res_out_valid``, ``res_out_ready``, ``res_out_data[31:0]``
     - north
     - 34
     - 31.116 to 49.068
   * - ``rep_valid``, ``rep_data[63:0]``
     - south
     - 65
     - 21.516 to 59.052
   * - ``cmd_*`` (pass, valid, offset, length, step, phase, amplitude)
     - south
     - 86
     - 25.452 to 54.444
   * - ``corr_valid``, ``corr_data[63:0]``
     - south
     - 65
     - 35.628 to 51.084
   * - ``win_count[13:0]``, ``win_full``
     - south
     - 15
     - 27.660 to 31.500
   * - ``stat_busy``, ``stat_hold``, ``stat_saturated``
     - south
     - 3
     - 31.884 to 35.052
   * - ``clk``, ``rst_n``, ``test_mode``
     - south
     - 3
     - 42.588, 26.508, 28.524
   * - ``scan_en``
     - south
     - 1
     - 40.428
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 16
     - 0.780 to 84.300, 32.940 to 61.452

The abstract obstructs M1 to M6 and the threshold layers over the whole outline, so the top
routes nothing below M7 over a partition and reaches the pins at the edge on M5. Around each
partition the top keeps these clear:

* rows, within 2.0 um east and west and 0.54 um north and south
* the top's M5 and M6 straps, within 0.3 um, because a strap ending on a partition strap of
  the other supply breaks M6 spacing
* the 4 um north margin, apart from the beam ports' buffers

Under the south edge the top's rows come to within 0.54 um, so the clock delay buffers and
the top's stages for each partition stand right under its pins. Each partition's register
stage (``g_partition[p].u_stage``) is held to a band 8.64 um high under partition p. On the
release 1.0 layouts every stage register lay within 66 um of its pin (run K1), on those of
release 1.1 within 67.4 um and on those of release 1.3 within 66.7 um (``make risks`` on the
layouts of runs G1 and G2). On the layouts of release 1.4 the farthest lay 61.6 um from its pin
(``rep_data[31]`` of ``u_beam_5``, run O2 on run G3), and on those of release 1.5 63.8 um
(``rep_data[20]`` of ``u_beam_5``, ``make risks`` in run O3 on the layouts of run G4).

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

.. list-table:: Partition clock tree in its routed views of run G3, from the clock pin (ps)
   :header-rows: 1

   * - Corner
     - Shortest path
     - Longest path
     - Mean at the registers
     - Release 1.3 (run G2), same order
   * - slow (SS, 0.63 V, 100 C)
     - 220.0
     - 266.7
     - 245.0
     - 220.3, 262.6, 246.3
   * - typical (TT, 0.70 V, 25 C)
     - 167.2
     - 201.3
     - 185.4
     - 168.4, 197.7, 186.3
   * - fast (FF, 0.77 V, 0 C)
     - 137.5
     - 165.6
     - 152.2
     - 138.3, 161.6, 153.0

The paths are at the smallest input slew of their tables, and the mean at the slews above. The
longest path at SS is 4.1 ps longer than in release 1.3 and 12.2 ps shorter than in release 1.1
(278.9 ps), where the registers under the SRAM gates' leaves were late. The tree builder
balances a block by its longest path, while the partition's registers sit near the mean of
their tree, so a tree built that way left the partitions' registers about 60 ps ahead of the
top's (run P13). After the tree the top's clock stage therefore puts BUFx2_ASAP7_75t_L buffers
in the channel under each partition's clock pin, one at a time, until the pin's arrival plus
the partition's mean lies within half a step of the top registers' mean less 10 ps. A step is
the delay that the last buffer added, and 20 ps before the first. The 10 ps favour the
partitions' outputs to top pins, which had the least flat slack in run F1. In the top of run G4
no partition needs one, because its registers already lie at 389.1 to 395.9 ps, within half a
step of the top's 408.4 ps less 10 ps on placement parasitics. Releases 1.1, 1.2 and 1.4 gave
each partition one, and release 1.3 (run G2) gave none.

``make clock-report`` on the layouts of run G4 gives the following (run O3). The limit is 37.0
ps, 5% of the period.

.. list-table:: Partition registers against the top's (ps)
   :header-rows: 1

   * - Instance
     - Clock pin, SS
     - Partition mean, SS
     - Registers, SS
     - Offset from the top's mean, SS (405.2)
     - Offset from the top's mean, FF (244.2)
   * - ``u_beam_0``
     - 140.7
     - 245.0
     - 385.7
     - -19.5
     - -2.7
   * - ``u_beam_1``
     - 139.0
     - 245.0
     - 384.0
     - -21.2
     - -4.3
   * - ``u_beam_2``
     - 142.1
     - 245.0
     - 387.1
     - -18.1
     - -4.9
   * - ``u_beam_3``
     - 137.5
     - 245.0
     - 382.5
     - -22.7
     - -7.9
   * - ``u_beam_4``
     - 137.3
     - 245.0
     - 382.3
     - -22.9
     - -8.5
   * - ``u_beam_5``
     - 134.9
     - 245.0
     - 379.9
     - -25.3
     - -6.5

The partitions end -25.3 to -18.1 ps from the top's mean at SS (release 1.4: -1.3 to +9.8) and
-8.5 to -2.7 ps at FF (+6.5 to +15.8), within the limit and earlier than the top, because no
delay buffer was needed. The top's own registers see 396.0 to 421.2 ps of insertion delay at SS
(401.9 to 423.8 ps in release 1.4), and the partition's registers 241.5 to 273.9 ps from its
clock pin (mean 249.0 ps), or 147.8 to 168.0 ps at FF (mean 154.1 ps), as in release 1.4.

Each SRAM's clock pin is driven by a clock gate of its own, which hangs on a clock buffer of
its own beside the partition's tree (SRAM, 'Clock gates').

``axi_clk`` is ``clk`` gated in ``clock_divider`` and forwarded on ``axi_clk_out``. The SDC of
each mode defines ``axi_clk_out`` as a generated clock on its port, taken from the output of
the divider's gate, and times the AXI ports against it with 590 ps in ``func`` and 2,000 ps
(40% of the shift period) in ``shift``. In ``shift`` the divider passes every ``clk`` pulse,
so ``axi_clk_out`` carries ``clk``. Release 1.0 timed that port in ``shift`` as data against
the chip-wide reference register, which is where its flat hold miss came from.

Timing at the boundary
----------------------

The chip sees the top's port budgets, which are the required I/O delays, each with a
BUFx4_ASAP7_75t_R driver and a 5 fF load (Plan, 'Port budgets'). Inside, one set of partition
budgets serves all six instances. It was rebudgeted once, from the first flat timing run
(run F1), and the before-and-after table stands in Plan, 'Port budgets'. The budgets are the
same as in release 1.0.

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
table of the time that each instance uses outside the partition against these budgets. Run F10
on the layouts of run G4 meets in both modes at SS and FF in every instance.

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Mode and check
     - Run F10
     - Where
     - Release 1.4 (run F9)
   * - ``func``, setup at SS
     - +9.6
     - inside the partitions (``g_lane[1].u_rotator.rotated[29]`` of ``u_beam_3``)
     - +9.6
   * - ``func``, hold at FF
     - +3.9
     - the top, ``desc_data[25]`` into the descriptor queue's input register
     - +8.1
   * - ``shift``, hold at SS
     - +2.9
     - the top, ``rep_last`` into the replica broadcast's ``beat_last_q``
     - +19.7
   * - ``shift``, hold at FF
     - +3.8
     - the top, as in ``func``
     - +8.1

Inside the partitions every figure is that of run F9 (+8.1 ps hold at FF, +19.7 ps shift hold
at SS). The three top paths are input ports. The top's own timing sets their input delays from
the mean clock arrival of its registers, where they pass with the rest (+10.0 ps hold at the
ECO stage), while flat timing sets them from the chip-wide reference register (run A4).

The least flat slack on a partition port is +52.5 ps of setup at SS (``scan_in*`` into
``u_beam_0``) and +8.7 ps of hold at FF (``beam_in_*`` into ``u_beam_0``). In release 1.4 (run
F9) it was +19.8 ps and +21.3 ps.

In ``func`` the top keeps within the budgets in nine of the twelve port groups. Three north
groups use more than their budgets in their worst instance and stand in ``signoff/pending``.
In ``shift`` every group is within its 2,200 ps.

.. list-table:: Time used outside the partition at SS in ``func``, worst instance (ps)
   :header-rows: 1

   * - Port group
     - Budget
     - Run F10
     - Release 1.4 (run F9)
   * - ``beam_in_*`` inputs
     - 400
     - 401.0 (``u_beam_5``)
     - 443.1
   * - ``beam_in_*`` outputs
     - 400
     - 399.3 (``u_beam_5``), within
     - 401.6
   * - ``res_out_*`` inputs
     - 330
     - 330.4 (``u_beam_5``)
     - 360.2
   * - ``res_out_*`` outputs
     - 330
     - 336.6 (``u_beam_3``)
     - 344.6

The two input groups and the residual outputs stayed over after three attempts in release 1.1
(run P16). The top's port buffer and the offset of the chip-wide reference register set the
time outside, and an input pays for every picosecond that the partition's registers are late
against the top's. In release 1.5 the north groups use 2 to 42 ps less than in release 1.4,
with the partitions' registers 18.1 to 25.3 ps ahead of the top's mean at SS (Clocks) and a new
placement of the top; which of the two gave it back was not traced. Flat timing meets on all these groups, because the partition alone is timed more harshly than
in place.

With the partitions timed by their views, the top reads the worst slack of each strip group
(``rep_*``, ``cmd_*``, ``corr_*``, ``win_*``, ``stat_*``) within 1.5 ps of flat timing (run
F10, ``build/flat/views_against_flat.rst``), against 1.9 ps in run F9. The north and scan ports
differ more, because the partitions' clocks sit ahead of the top's: over the six instances the
views give the inputs up to 23.5 ps less setup and 6.3 ps more hold than flat timing, and the
outputs up to 19.2 ps more setup and 9.7 ps less hold. In run F9 the inputs had up to 4.2 ps
more setup and 9.1 ps less hold, and the outputs up to 6.2 ps less setup and 11.9 ps more hold.
The top's sign-off, which times the partitions by their views, gave +22.1 ps of setup
(``func`` at SS) and +7.8 ps of hold (``func`` at FF) in run S20,
against +21.3 and +5.7 ps in run S19.

SRAM
----

The partition holds eight ``fakeram_256x64`` macros of the kit (16.72 by 42 um), 48 in all,
with every pin on M4 along one edge. The A column is mirrored so that its pins face east, and
the B column faces west. The kit gives a LEF and a typical Liberty only, in ns and pF, and no
layout. We therefore use these views:

* Timing at every corner uses the typical view, with its own cell arcs derated by 10% early
  and late in each mode's SDC. SRAM paths are estimates.
* Power counts the view's clock energy on every edge of the SRAM's gated clock, plus 3 mW an
  SRAM whatever its activity. The grids and the own IR estimate take each SRAM at full access,
  about 6.7 mW (3.6 mW of free-running clock and the 3 mW). Both are estimates.
* The GDS has no layout for the SRAMs, so DRC, LVS and density over them rest on their LEF
  pins and obstructions. LVS treats them as black boxes compared at their pins.
* Simulation uses the project's own model, ``sim/fakeram_256x64.sv``.

Clock gates
~~~~~~~~~~~

Each SRAM is clocked by a gate of its own in ``window_bank`` (``u_sram_a_gate`` and
``u_sram_b_gate`` of each bank), enabled by ``port_enable_q``, the chip enable that the SRAM
samples on the same edge. Its clock pin therefore toggles only on an access. The RTL asserts
that each gated clock pulses only with its chip enable high, scan shift aside. The test enable
is ``scan_en`` (Scan and test controls).

The RTL's ICGx1 cannot drive the 25 fF clock pin within the 60 ps clock slew limit, so the
floorplan sizes the eight gates to ICGx8DC_ASAP7_75t_L and places each on the free sites of the
pin's row nearest the pin face, a few microns from the SRAM's clock pin. The clock tree stage
takes the gates off the clock for the tree build and then joins each gate through a BUFx4 of
its own (``sram_gate_buffer_*``, driving ``sram_gate_clock_*``). The buffer stands beside the
tree buffer that drives the nearest ungated register leaf's input and is fed from that buffer's
input net, so no register leaf buffer carries a gate's load, and the SRAM is clocked about one
buffer after the leaf's input. In releases 1.1 and 1.2 the gate hung on the leaf's input net
itself, which made the 88 registers under those eight leaves late and took the partition's skew
to 40.3 ps at SS (run K3). It is now 17.6 ps (run S19), against 16.1 ps in release 1.3 (run
S17). Plan, 'Clocks, resets and modes', gives the structure and its reason. ``make sram-paths``
checks the gates and their buffers on the final layout.

.. list-table:: SRAM clocks and paths in the partition of run G3 (``make sram-paths`` in run O2, ps)
   :header-rows: 1

   * - SRAM
     - Clock at SS, after the registers' mean of 249.0
     - Clock at FF, after the registers' mean of 154.1
     - Read setup slack at SS
     - Input hold slack at FF
   * - ``g_bank[0].u_bank.u_sram_a``
     - 263.1, +14.1
     - 159.8, +5.7
     - 28.0
     - 9.3
   * - ``g_bank[0].u_bank.u_sram_b``
     - 273.9, +24.9
     - 166.2, +12.0
     - 18.4
     - 10.2
   * - ``g_bank[1].u_bank.u_sram_a``
     - 261.2, +12.2
     - 155.2, +1.0
     - 17.1
     - 13.0
   * - ``g_bank[1].u_bank.u_sram_b``
     - 263.1, +14.1
     - 156.2, +2.1
     - 20.3
     - 17.2
   * - ``g_bank[2].u_bank.u_sram_a``
     - 254.5, +5.5
     - 153.4, -0.8
     - 24.4
     - 9.2
   * - ``g_bank[2].u_bank.u_sram_b``
     - 271.5, +22.5
     - 168.0, +13.9
     - 35.2
     - 9.5
   * - ``g_bank[3].u_bank.u_sram_a``
     - 258.8, +9.8
     - 158.5, +4.4
     - 23.4
     - 8.2
   * - ``g_bank[3].u_bank.u_sram_b``
     - 263.9, +14.9
     - 163.5, +9.4
     - 24.0
     - 8.5

The SRAMs are clocked 5.5 to 24.9 ps after the registers' mean at SS (release 1.3: 8.7 to
20.7), every read path out of an SRAM has 17.1 ps of setup slack or more (23.3) and every SRAM
input 8.2 ps of hold or more (8.3). The partition holds 1,917 hold buffers, against 1,729 in
release 1.3, 1,611 in release 1.1 and 2,399 in release 1.0.

Sign-off coverage of the layouts
--------------------------------

The sign-off command ran DRC and LVS on the layouts of release 1.5 (runs G3 and G4) as follows
(run S20, read from each level's ``report.json``). Both pass at both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - ``sic_beam`` (S20)
     - ``sic_top`` (S20)
   * - DRC deck
     - flow's KLayout deck, 258 rules, on 44 of 216 windows of 10 um
     - 258 rules, on 292 of 1,458 windows
   * - DRC violations
     - 0
     - 0
   * - Markers in rules that stock blocks break too, not judged
     - 29,772 in 12 rules
     - 340,994 in 14 rules
   * - GDS against the database
     - every wire, via, pin and cell present
     - every wire, via, pin and cell present
   * - LVS
     - metal and vias traced to the cells' pins, 0 opens in 57,846 nets, 0 shorts, 324 ports
       labelled
     - traced likewise, 0 opens in 43,592 nets, 0 shorts, 765 ports labelled, partitions traced
       to their pins only
   * - Wells
     - every n-well reaches a tap
     - every n-well reaches a tap

ASAP7 has no LVS deck, so no device was extracted or compared, and each cell's layout is held
to the kit's. The DRC deck runs on a fifth of the die's 10 um windows (at least 36), and
another seed draws others. No other draw was run on these layouts. The kit has no antenna
rules.

Power
-----

Power is the sign-off command's, at TT in ``func`` over the testbench's workload
(``test=workload``), without glitch power.

.. list-table::
   :header-rows: 1

   * - Level
     - Total (mW)
     - SRAMs or partitions (mW)
     - Target (mW)
     - Release 1.4 (mW)
   * - ``sic_beam`` (S20)
     - 35.15
     - 27.42 (eight SRAMs)
     - 48
     - 35.15 (S19)
   * - ``sic_top`` with its six partitions (S20)
     - 222.30
     - 210.89 (six partitions at 35.15)
     - 300
     - 222.26 (S19)

The saving is the SRAMs' clock power. Over the workload each SRAM's gate is enabled on 7.93%
of the edges (run D1), so its clock pin draws 0.29 mW where it drew 3.64 mW with a
free-running clock. The 3 mW that sign-off adds to each SRAM does not change. These figures rest on
the abstract, typical-only SRAM model and are estimates.

The workload spends most of its run filling the window, so it says little about sustained
traffic. The testbench's ``back_to_back`` run sends packets of L = 1,024 on all six beams at the
scheduler's limit, and ``make power-back-to-back`` gives the power at TT of each level over its
sustained window, from the routed netlists' own activity (run W4).

.. list-table:: Power at TT, own script (run W4)
   :header-rows: 1

   * - Level
     - Sustained traffic (mW)
     - Workload (mW)
     - Target (mW)
   * - ``sic_beam``, each of the six
     - 67.98 to 68.14, SRAMs 35.75
     - 35.24 to 35.30
     - 48
   * - ``sic_top`` with its six partitions
     - 424.76
     - 223.89
     - 300

Under sustained traffic both levels are over their targets, the partition by 20 mW and the top
by 124 mW. Each SRAM's gate is open on 35.5% of the edges, against 7.9% over the workload, and
the lanes work nearly all the time. The 3 mW that sign-off adds to each SRAM is 24 mW of a
partition's figure; without it the partition draws 44.1 mW and the top 280.8 mW. Over the
workload the same script comes within 1% of sign-off's figures (partition 35.15 mW and top
222.30 mW in run S20), so the method agrees with sign-off where both were run. The figures
are for one seed at TT, without glitch power, and rest on the typical-only SRAM model. The chip's
supply and package must be sized for the sustained figure, not the workload's.

The SRAMs' clock load is no longer steady. While the windows fill, the clocks of the 48 SRAMs
draw a few mW, and at the first cancel read of a packet they step to about 87 mW, on the same
edge in all six partitions. Release 1.0 drew that power on every cycle. Neither the testbench
nor sign-off checks how the supply answers the step, so the chip's supply network must be
designed for it.

Static IR drop is limited to 3% a rail, shared as 1% inside the partition and 2% in the top,
because their drops add. The sign-off command takes ideal supplies at each level's own supply
pins and reads the drop over the workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - VDD
     - VSS
     - Share
     - Release 1.4, VDD and VSS
   * - ``sic_beam`` (S20)
     - 43 M6 shapes a rail
     - 0.26%
     - 0.23%
     - 1%
     - 0.26%, 0.23% (S19)
   * - ``sic_top`` (S20)
     - 49 M9 shapes a rail
     - 0.60%
     - 0.48%
     - 2%
     - 0.50%, 0.50% (S19)

The two add to at most 0.86% on VDD and 0.71% on VSS. The top's worst point is the clock buffer
``clkbuf_3_0__f_clk`` of its new tree, at x = 217.1 um beside a leaf buffer in the strip. Because the SRAMs now draw with the workload's low duty,
the sign-off drop is below what sustained traffic draws. The grids stay as sized in release 1.0
for 6.7 mW an SRAM at full access, and ``make ir-share`` keeps every SRAM at that figure, with
the cells' share of the sign-off power. On the layouts of release 1.5 it gives the partition 0.22%
on VDD and 0.21% on VSS and the top 0.41% and 0.31%, so both levels together take 0.63% and
0.52% of the 3% (0.54% and 0.49% in release 1.4; ``make ir-share``, runs O3 and O2). The 3% starts at the top's M9 pins, so the
chip's own drop to those pins comes on top of it.

``make ir-traffic`` reads the same drop with every cell at the power that the timer gives it
under the activity of run W4, for the sustained window and for the workload, with the SRAMs at
6.7 mW and the top's six partitions at the partition's own total of the same run (86.0 mW
under sustained traffic). Under sustained traffic both levels stay within their shares.

.. list-table:: Static IR drop at TT under the activity of the testbench runs (run W4), VDD / VSS
   :header-rows: 1

   * - Level
     - Sustained traffic
     - Workload
     - Share
   * - ``sic_beam``
     - 0.46% / 0.43%
     - 0.29% / 0.28%
     - 1%
   * - ``sic_top``
     - 0.86% / 0.61%
     - 0.75% / 0.56%
     - 2%
   * - Both together
     - 1.31% / 1.04%
     - 1.05% / 0.84%
     - 3%

The worst drop lies at clock buffers, in the partition's south band and the top's south logic
strip. The workload's own activity reads higher than ``make ir-share`` at the same total,
because ``ir-share`` spreads the cells' power by default activity and gives the clock buffers
too little of it. The figures are static, for one seed at TT, with ideal supplies at the top's
M9 pins.

Scan and test controls
----------------------

Every register is an SDFH scan flop, and every clock gate has its test enable on ``scan_en``.
The gates are ICGx1, apart from the eight SRAM gates of each partition, which are ICGx8DC. The
top has 52 chains on ``scan_in[51:0]`` and ``scan_out[51:0]`` on its south edge. Chains 0 to 3
are the top's own, and chain c of partition p is chain 4 + 8p + c. The table is from the chain
descriptions that ``make handoff`` traced from the layouts of run G4.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Inversions, scan-in to scan-out
   * - 0 and 2
     - 2,026
     - 2,026
   * - 1 and 3
     - 2,027
     - 2,027
   * - 4 to 51 (partition chains 0 to 7)
     - 864, 865, 865, 865, 864, 865, 865, 865
     - 998, 1,035, 1,055, 993, 1,026, 1,005, 1,033, 959

That is 49,614 scan flops, 6,918 in each partition and 8,106 in the top. The 316 spare flops
(46 in each partition and 40 in the top) are SDFH flops as well and stay out of the chains.
Each SDFH inverts from SI to QN, and repair has put inverter pairs into some scan paths, so a
chain with an odd count delivers its data inverted. The partition's chains were stitched afresh
in release 1.1, so their inversion counts differ from those of release 1.0. The scan chain
descriptions list each chain's pins, length, inversions and registers from scan-in, in the
database's names. They are traced by following each scan input net through buffers and
inverters in ``final.odb``, and every chain of the partitions and the top is in the order that
the placement stage stitched. ``make scan-shift`` shifts a pattern through every chain of the
final netlists.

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
     - 1: flops shift and every clock gate is enabled, the SRAMs' gates included
   * - ``clk``
     - 1.35 GHz
     - 200 MHz
   * - Scan ports
     - 50% of the ``clk`` period
     - 40% of the shift period

Both controls are held by case analysis at the ports of both levels. In ``shift`` the reset
pins are bounded by one shift period, without hold, because they only reach synchronizers held
inactive.

While ``scan_en`` is high every SRAM is clocked on each shift edge, as in release 1.0. Its
chip enable, write enable, address and write data come from registers on the chains, so they
take the shifted values, and a scan test overwrites the SRAMs' contents. The core reset that
follows a scan test restarts the window counts, and the window is filled again before a pass
reads it. In a capture cycle ``scan_en`` is low, and each SRAM's gate follows the scanned
value of ``port_enable_q``.

Spare cells
-----------

Both levels carry spare gates for metal-only fixes. Plan, 'Spare cells', gives how many there
are of each kind and how a fix uses one, and Plan, 'Floorplan', where they stand. The final
partition holds 46 groups (598 spare gates and flops, with 92 tie cells) and the top 40 (520,
with 80 tie cells). Every spare of release 1.5 is free (``make spares`` in run O3 on the
layouts of run G4). Spare flops sit in no chain, and the scan trace leaves out any scan flop
whose output drives nothing.

Each group holds two NAND2x1 and two NOR2x1, and one each of AOI21x1, OAI21x1, XOR2x2, AO22x1,
INVx2, INVx4, BUFx2, BUFx4 and SDFHx1. The top's groups stand in the south strip, which runs at
y = 0 to 25.65 um. ``build/sic_top/spares/spare_use.csv`` lists each group with its point and
the cells left in it.

.. list-table:: Spare groups of the top (run G4, x of the group's point in um)
   :header-rows: 1

   * - Place
     - Groups
   * - Descriptor queue
     - ``descriptor_queue_0`` to ``_3`` at x = 61.1, 79.5, 92.0, 104.8
   * - Scheduler
     - ``scheduler_0`` to ``_3`` at x = 110.2, 137.3, 161.4, 219.8
   * - Register file
     - ``register_file_0`` to ``_3`` at x = 159.3, 176.4, 187.7, 205.6
   * - Grid, two rows (y = 7.4 and 20.1 um)
     - ``grid_0`` to ``grid_13`` at x = 20.0 to 514.5, every 38.0 um

Between x = 59 and 249 um, where the register file, the scheduler and most of the descriptor
queue lie, there are 22 groups (286 spare gates and flops), against 21 in release 1.4 (run G3),
22 in release 1.3 (run G2) and 15 in release 1.2 before its ECO took 75 cells there. The north margin, with the beam port
buffers, has no group.

A metal-only change of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's ECO stage is in the tree as the pattern for a metal-only change of release 1.5:
``eco/``, ``flow/eco_beam_disable.tcl``, ``scripts/eco_nets.py``, ``designs/sic_top_eco.json``
and ``signoff/sic_top_eco.toml``. These files are unchanged since commit 9dea135, where they
run, and no make target of release 1.5 reads them. A change is built on
the same steps:

* The RTL, bench and model changes go in patches under ``eco/``, which make applies to a copy
  of the sources. ``rtl/`` and the flow stay those of this release, so make rebuilds the base
  database unchanged.
* A layout-tool script starts from ``build/sic_top/final.odb`` and its SPEF, finds the nets it
  taps by their function in the final netlist, takes the nearest free spares of
  ``build/sic_top/reports/spares.txt``, stitches any new flop into a chain, and routes the
  touched nets again (incremental global route, ``dbWire_destroy`` on each touched net,
  detailed route).
* A sign-off configuration of its own includes the locked limits and adds a ``[frozen]``
  table against this release's layout, with goals of no cell added, removed, moved or
  resized.
* The change's netlist is proved equal to the patched RTL, its chains are shifted, and the
  patched bench runs on it.

Limitations and open items
--------------------------

* The SRAMs have no layout and a typical Liberty only. Their timing, power and IR drop are
  estimates, and DRC, LVS and density over them rest on the LEF.
* Under sustained back-to-back traffic a partition draws about 68 mW and the top with its six
  partitions 424.8 mW at TT, over the 48 mW and 300 mW targets (run W4, Power). The static IR
  drop under that traffic stays within its shares (run W4); the dynamic drop was not read.
* The SRAMs' clock load steps to about 87 mW at the first cancel read of a packet, in all six
  partitions on the same edge. The chip's supply network must take that step, and nothing in
  the project checks it.
* If an SRAM must run ungated after tape-out, its gate's enable can be moved to the tie-high
  cell of the spare group between its bank's two SRAMs with a metal-only change. That change
  has not been tried.
* LVS traces metal to pins without extracting devices, and DRC runs on a sample of the
  windows.
* The top has no abstract or timing view of its own. The chip times it from its netlist and
  SPEF, with the partition's netlist and SPEF in each instance or with the partition's views.
* The SPEF of each level is one extraction for every corner.
* The SDC files need ``at_mean_arrival`` from the sign-off command's ``/opt/signoff/sdc.tcl``.
* Only ``func`` and ``shift`` are constrained. Capture with ``test_mode`` at 1 and ``scan_en``
  at 0 has no SDC of its own, and no ATPG has been run, so no fault coverage is known.
* Flat timing was not run at TT.
* Three north port groups use more than their budgets outside the partition (run F10), and
  flat timing meets on them.
* The partitions' clocks sit 18.1 to 25.3 ps ahead of the top's mean at SS (Clocks). On the
  north and scan ports the views then read up to 23.5 ps less setup and 6.3 ps more hold than
  flat timing on the inputs and up to 19.2 ps more setup and 9.7 ps less hold on the outputs
  (``make flat``, run F10). Two of the top's input ports keep +2.9 to +6.0 ps of flat hold
  (Timing at the boundary).
* The top's register check left 375 of its 25,749 compare points (the estimator's multiplier
  products) on 20,000 random cycles rather than a proof (run S20), against 369 of 25,653 in
  release 1.4 (run S19). ``make equivalence`` proved the whole final netlist of both levels
  equal to the RTL (run O3), which covers them.
* Three control mutants survive in the partition and none in the top, where one other mutant of
  30 survives (run S20), and the bench leaves the cases that the README lists untested.
* Only four lanes per beam are built, and synthesis gives more cells than planned, within the
  locked ceilings.
