S17 and O1: sign-off of release 1.3 and its own scripts
=======================================================

The layouts were rebuilt from an empty build folder by ``make route routed-views`` at four
threads on commit 758f8e7 in 12 minutes. They equal those of run G2 (the same flow figures, and
the hand-off views and scan chains equal to the committed ones byte for byte), so every figure
below belongs to the layouts of G2.

S17: the sign-off command
-------------------------

``signoff run signoff/LEVEL.toml --record`` ran on the partition at four threads from 17:11 to
20:53 UTC (222 minutes), while other runs held the rest of the machine::

    SIGNOFF PASS sic_beam: 29 passed; not applicable: frozen, antenna, levels, faults, record

The top's first run started at 19:10, before the partition's had ended, at six threads. The
command takes its copy of the project when a run starts, and that copy held no verdict of the
partition, so the top failed ``levels`` and counted no power for its six partitions (11.79 mW,
the top's own cells) although its other 29 checks passed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail sic_beam: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL sic_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

The top ran again from 22:05 to 23:30 UTC (86 minutes) at fourteen threads, after the partition's
run had ended, and passed every check; its ``levels`` check found the partition's verdict, and
its power now counts the six partitions::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, faults, record

Both runs of the top read the same timing, cells, coverage, mutants and DRC figures. The table
and ``runs/signoff.csv`` hold the second run's.

.. list-table:: Sign-off figures of release 1.3 (S17)
   :header-rows: 1

   * - Figure
     - ``sic_beam``
     - ``sic_top``
   * - Setup / hold, functional, SS / FF (ps)
     - +7.4 / +4.3
     - +28.7 / +7.8
   * - Setup at SS / hold at SS and FF, shift (ps)
     - +2,413.9 / +24.0, +4.3
     - +2,509.4 / +23.4, +7.8
   * - Clock skew at SS, port skew (ps)
     - 16.1, 7.6
     - 18.4, 6.9
   * - Registers' clock arrival, SS / TT / FF (ps)
     - 257.6 / 196.3 / 162.3
     - 398.6 / 297.8 / 241.6
   * - Synthesized / placed cells, cell area
     - 46,091 / 52,434, 7,777.4 um2
     - 35,184 / 42,420, 6,595.4 um2
   * - Power at TT over the workload
     - 35.16 mW (SRAMs 27.43)
     - 222.75 mW (partitions 210.97)
   * - Static IR drop, VDD / VSS
     - 0.30% / 0.27%
     - 0.45% / 0.47%
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.7% / 99.0%
   * - Mutants caught, all / control
     - 100% / 85%
     - 96.7% / 100%
   * - Bench, gate-level runs
     - 15 of 15, 24 of 24
     - 15 of 15, 24 of 24
   * - Register check
     - every register proved
     - 374 of 25,620 compare points on 20,000 random cycles
   * - DRC windows, markers not judged
     - 44 of 216, 29,857 in 12 rules
     - 292 of 1,458, 340,320 in 15 rules
   * - LVS by tracing
     - 0 opens in 57,132 nets, 0 shorts
     - 0 opens in 44,407 nets, 0 shorts

The surviving mutants are those of release 1.1: three control mutants in ``pass_control`` of
the partition, and the ``sum_valid`` step condition of the joint estimator in the top. The
partition's records in ``runs/signoff.csv`` differ from those of S10 where release 1.3 changed
the layout: setup +7.4 ps (S10: +21.7), hold +4.3 ps (+3.7), cell area 7,777.4 um2 (7,781.5),
power 35.16 mW (35.15) and wire length. The rows of ``sic_top_eco`` are those of run S13;
its configuration left the tree with release 1.2's ECO stage.

O1: the own scripts
-------------------

The own scripts of ``make signoff`` ran on the same layouts from 18:59 UTC, one target at a
time at three threads, in two passes, the second reordered so that the short targets came
first. Every target run passed, and every fault run failed its planted fault as it must:
checks, routed checks, equivalence (both levels proved, 33 and 29 s), scan shift, reset run,
SRAM paths and duty, flat timing, clock report, hand-off, risks, bench cases, spares, BEAM_DISABLE
paths, the mutant proof fault run and the two bench fault runs of release 1.1, each with its
fault run. ``make ir-share`` and its fault run ran after the second run of the top.

::

    sram: g_bank[3].u_bank.u_sram_b.u_macro | 259.0 (+8.7), 158.4 (+3.5) | 32.6 | 8.3
    sram: g_bank[0].u_bank.u_sram_b.u_macro's gate fed by sram_gate_buffer_65893 (BUFx4_ASAP7_75t_L) alone
    sram: hold buffers: 1729
    clock: PASS  6 partitions within 37.0 ps of the top's mean, the furthest at +2.5 ps (partition latency 246.3 ps)
    disable: mask setup at slow: 87.6 ps, u_register_file.beam_disable_q[5]$_DFFE_PP_/QN to u_scheduler.current_mask_q[5]$_DFFE_PP_/D
    spare use: 0 of 520 spare cells used, 40 groups untouched
    PASS  flat_setup_func_slow: 10.0 ps (sic_top, u_beam_2/g_lane[2].u_rotator.g_stage[3].g_register.y_q[15]$_DFF_P_/D)
    PASS  flat_hold_func_fast: 8.1 ps (sic_top, u_beam_1/g_bank[0].u_bank.result_q[89]$_DFF_P_/SI)

Flat timing repeated run F8 after the parasitic annotation check moved into the shared timing
session script. ``make disable-paths-final`` read +87.6, +160.5 and +400.5 ps on the final top,
where the record of G2 gives +82.8 ps for the disable bits; the stage that G2's line read is not
recorded. With every SRAM at its full-access figure, ``make ir-share`` gives the partition 0.22% on
VDD and 0.21% on VSS and the top 0.33% and 0.26%, 0.55% and 0.47% together (release 1.1: 0.50%
and 0.46%).

Not run in O1: ``power-back-to-back`` and its fault run, which W1 made on the same layouts, and
``bench-faults``, whose nine planted faults were each seen caught on the same ``rtl/`` and
``tb/`` while the bench cases were written, before the ``back_to_back`` run joined the bench.
Both were stopped to give the machine to the second run of the top's sign-off.
