S13: sign-off of the ECO top, in parts
======================================

S13 is ``signoff run signoff/sic_top_eco.toml`` on the final layout of run E1, made in three
parts while the testbench patch was finished, each with its own ``--out``:

* ``--only logic,timing,layout,bench,project --record``, with the released bench. It wrote the
  ECO top's 14 main figures to ``runs/signoff.csv``. Every check passed but the bench, whose
  ``registers`` run failed as it must: the released case writes 0xFFFFFFFF to 0x030, which is
  unmapped in release 1.1 and disables every beam in release 1.2 (run B10).
* ``--only decks``: DRC (258 rules, 3,006 s at four threads) and LVS by tracing passed.
* ``--only lock,design,bench`` with the patched bench: 15 of 15 items passed, and
  ``bench_packet_cycles`` is 568.

Coverage, mutants and the gate-level runs of the patched bench were not run in S13. The
release run S14 runs the whole command with the release bars on the ECO top, which covers
them.

::

   PASS  frozen       11 of 11 items passed, 169 s
   PASS  electrical   13 of 13 items passed, 308 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  rtl          7 of 7 items passed, 552 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3006 s
   PASS  bench        15 of 15 items passed, 1642 s

The frozen check held ports, placement, base layers, pins, pin order, outline, clock tree and
the layers M8, M9, V7 and V8 to the routed top of release 1.1, with no cell added, removed,
moved or resized. The router rerouted 765 nets, of which the ECO touched 139.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S11)
     - ECO top (S13)
   * - Setup, functional, SS
     - +35.8 ps
     - +35.8 ps
   * - Hold, functional, FF
     - +7.6 ps
     - +7.0 ps
   * - Setup / hold, shift, SS / FF
     - +2,487.0 / +8.5 ps
     - +2,486.9 / +8.3 ps
   * - Power at TT, top with its six partitions
     - 222.14 mW
     - 222.15 mW
   * - Static IR drop
     - 0.65%
     - 0.65%
   * - Cells placed, cell area
     - 42,444, 6,690.2 um2
     - 42,444, 6,690.2 um2
   * - Registers
     - 8,055
     - 8,063
   * - Wire length, vias
     - 483,559 um, 514,823
     - 486,278 um, 517,608

The first partial run of an earlier layout of E1 failed the electrical check on the slew of the
read-back select (452 ps at six OR gates, against 320 ps), which E1's seventh attempt fixed.
