S20, O3 and W4: sign-off and own scripts of release 1.5
=======================================================

S20 is ``signoff run`` with ``--record`` on the layouts of run G4 (the top) and G3 (the
partition, whose synthesis gave the same netlist again), the partition at eleven threads from
00:41 and the top at eleven from 02:12, once the partition's report existed. Both ran on a
build whose RTL, bench, constraints and flow are those of commit b570a44, with the hand-off
written from commit caae7b3, whose stage inputs are the same. The own scripts (O3) shared the
machine with them, so their times are not those of a machine alone.

A first partition run at 00:21 asked for ``--release`` and ``--record`` together, which the
sign-off command refuses, and ended at once. A second one from 00:31 was stopped after 10
minutes, because a correction to the bench (commit 5bfdcfb) changed its inputs; the run from
00:41 is the one recorded.

Sign-off
--------

::

    SIGNOFF PASS sic_beam: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, faults, record

The partition's run took 90 minutes and the top's 103. Memory in use on the machine read 17 to 29 GiB at the few points where it was looked at; the peak was not monitored. ``record`` wrote the main figures of
both levels to ``runs/signoff.csv`` and compared nothing, as in a recording run. The
partition's figures equal those of run S19, since its layout and netlist are those of release
1.4, and its bench took 25.9 s for the twelve runs (``rtl_simulation_s``) against the 40 s that
the sign-off bench allows.

.. list-table:: The top, release 1.4 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.4 (S19)
     - Release 1.5 (S20)
   * - Top setup / hold, functional, SS / FF
     - +21.3 / +5.7 ps
     - +22.1 / +7.8 ps
   * - Top setup at SS / hold at SS and FF, shift
     - +2,493.2 / +27.6 / +5.7 ps
     - +2,495.2 / +19.2 / +7.8 ps
   * - Top power at TT with its six partitions; IR drop, VDD / VSS
     - 222.26 mW; 0.50% / 0.50%
     - 222.30 mW; 0.60% / 0.48%
   * - Top cells synthesized / placed, cell area; all levels
     - 35,036 / 41,494, 6,512.9 um2; 310,597
     - 35,305 / 41,629, 6,699.1 um2; 310,866
   * - Top bench, coverage, mutants all and control
     - 15 of 15; 99.7% and 99.0%; 96.7% and 100%
     - 15 of 15; 99.7% and 99.0%; 96.7% and 100%
   * - Top bench time of the twelve runs (``rtl_simulation_s``)
     - not kept
     - 37.0 s, on a loaded machine

The top's worst setup path is the scan input ``scan_in[10]`` into ``u_beam_0`` (+22.1 ps). Its
worst functional hold at FF is the correlation sums into the joint estimator's CORDIC
(``u_correlation_collect.first_sum_q[5][32]`` into ``u_cordic.y_q[0][6]``, +7.8 ps), and its
worst shift hold at SS a scan hop inside the joint estimator (``g_result[0].angle_q[1]`` into
``move_back[14]/SI``, +19.2 ps, against +27.6 ps on another hop in release 1.4), from the new
placement and stitching of the top. ``rep_last`` into ``beat_last_q`` has +24.5 ps of shift
hold at SS here, where flat timing gives it +2.9 ps (run F10), because sign-off times the
top's input delays from the mean clock arrival of its registers.

The static IR drop of the top rose from 0.50% to 0.60% on VDD. Its worst point is the clock
buffer ``clkbuf_3_0__f_clk`` at x = 217.1 um, y = 21.9 um, beside the leaf buffer
``clkbuf_leaf_152_clk``, in the new top clock tree; the share is 2%. The bench's twelve runs
took 37.0 s at the top against the 40 s that the sign-off bench allows, while the own scripts
built benches beside it (25.9 s in the partition's run); ``replica_errors`` now simulates
106,600 cycles, against 56,100 in release 1.4.

Own scripts (run O3)
--------------------

Every own script of ``make signoff`` ran on the build of S20, as separate make runs at four
threads beside each other and beside S20 rather than in one ``make signoff``. The layout
scripts ran from 00:08 on the layouts of G4 and G3, the bench scripts from 00:42 on the merged
bench, and the IR scripts again after S20's top report existed, because they read the sign-off
power of each level.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - checks, routed checks and their fault runs
     - pass; placed top -8.3 ps listed, routed +7.3 / +8.1 ps and +24.5 / +10.0 ps, no router
       violation or unrouted net
   * - equivalence
     - EQUIVALENT at both levels (28 s)
   * - scan shift and its fault run
     - 8 chains of up to 865 flops and 52 of up to 2,027 shift; each planted break fails
   * - reset run and its fault run
     - every control output known from reset cycle 7 of 16
   * - SRAM paths and duty, with fault runs
     - each gate on its own BUFx4, 1,917 hold buffers in the partition as in G3; every gated
       pulse on an enabled edge
   * - flat timing and its fault run
     - run F10
   * - clock report and its fault run
     - partitions' registers -25.3 to -18.1 ps from the top's mean at SS, -8.5 to -2.7 ps at FF,
       within 37.0 ps
   * - IR shares and their fault run
     - partition 0.22% / 0.21%, top 0.41% / 0.31%, together 0.63% / 0.52% (VDD / VSS; 0.54% / 0.49% in release 1.4)
   * - hand-off fault run, risks and their fault run
     - pass; pictures of ``doc/images`` drawn again
   * - mutant proof fault run
     - pass
   * - bench faults
     - 15 of 15 caught, each with its own message, the two of release 1.5 among them (45 minutes)
   * - lane and alignment fault runs
     - both pass (two-lane workload fails on four-lane beats, three-lane alignment case on a
       cancel stream 3 cycles late)
   * - bench cases and their fault run
     - ``exact_disable.hex`` and ``exact_term.hex`` equal their generator's output
   * - spares and their fault run
     - 0 of 520 spare cells used, 40 groups
   * - BEAM_DISABLE paths at placement and at the end, and their fault run
     - mask setup +239.2 ps at placement and +133.1 ps at the end, hold at FF +76.3 and +67.9 ps
   * - back-to-back power and its fault run, IR under traffic and its fault run
     - run W4

The first ``flat`` run failed on a row of ``signoff/pending`` for the beam outputs, which are
now within their budget; the row was removed and the next run passed (run F10). The first
``ir-traffic`` and ``ir-traffic-fault`` runs stopped on the missing top report while S20's top
run had emptied its folder, as they must, and passed once it was written.

Power under sustained traffic (run W4)
--------------------------------------

``make power-back-to-back`` and ``make ir-traffic`` on the layouts of G4 and G3::

    power: back_to_back sic_beam u_beam_3 67.98 mW over 48 mW
    power: back_to_back sic_beam u_beam_1 68.14 mW over 48 mW
    power: back_to_back sic_top with six partitions 424.76 mW over 300 mW

The sustained window holds 14 packets at 567.64 cycles each. A partition draws 67.98 to 68.14
mW (run W3: the same) and the top with its six partitions 424.76 mW (424.70 mW), both over
their targets as before; over the workload the same script gives 35.24 to 35.30 and 223.89 mW.
``make ir-traffic`` then reads the static drop with that activity. Under sustained traffic the
partition has 0.46% / 0.43% (VDD / VSS) and the top 0.86% / 0.61%, 1.31% / 1.04% together
against 3% (run W3: 0.75% / 0.66% at the top, 1.20% / 1.09% together). Over the workload the top
has 0.75% / 0.56%. The top's worst point is the clock buffer ``clkbuf_3_0__f_clk``, as in
sign-off's reading.

