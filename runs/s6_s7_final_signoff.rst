S6 and S7: whole sign-off runs on the final layouts
===================================================

Whole ``signoff run --record`` of the partition (S6) and then of the top (S7), both modes, on
the final layouts of the closure work: hold repair only where it misses, the partitions'
register stages under their partitions, the partition's latency taken with its pin's slew,
spare cells at both levels, the joint estimator's registers in the register check, the bench
cases of run B5 and the lane-count RTL, which leaves both four-lane netlists unchanged byte
for byte. The hand-off views were written and copied to ``views/`` before the runs, so the
rebuilt check compared them. Each run took the machine's six jobs (``-j 6``): 17.5 minutes
for S6 and 35.9 minutes for S7.

::

    S6  figures: bench_packet_cycles=568 synth_cells=46089 die_area_um2=19830 core_area_um2=19173
          cell_area_um2=7822.6 wire_length_um=4.3787e+05 power_mw=61.99 period_ns=0.7407
          setup_slack_ns=0.016988 hold_slack_ns=0.00572 timed_endpoints=28762 exceptions=4
        SIGNOFF PASS sic_beam: 29 passed; not applicable: frozen, antenna, levels, faults, record
    S7  figures: bench_packet_cycles=568 synth_cells=34498 die_area_um2=1.4317e+05
          core_area_um2=1.4147e+05 cell_area_um2=6533.7 wire_length_um=4.6803e+05 power_mw=383.3
          period_ns=0.7407 setup_slack_ns=0.021369 hold_slack_ns=0.003888 timed_endpoints=35111
          exceptions=8 excepted_endpoints=8
        SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (partition)
     - S6 (partition)
     - S4 (top)
     - S7 (top)
   * - Setup slack, worst mode and corner (ps)
     - +14.9
     - +17.0
     - +17.9
     - +21.4
   * - Hold slack, worst mode and corner (ps)
     - +9.8
     - +5.7
     - +6.2
     - +3.9 (shift, FF; +7.2 in functional mode)
   * - Static IR drop
     - 0.26%
     - 0.26%
     - 0.82%
     - 0.82%
   * - Power at TT, sustained workload (mW)
     - 61.8
     - 62.0
     - 382.0
     - 383.3
   * - Cell area (um2)
     - 7,960.8
     - 7,822.6
     - 6,485.4
     - 6,533.7
   * - Wire length (um)
     - 440,703
     - 437,870
     - 431,531
     - 468,030
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 99.4%, 98.7%
     - 99.7%, 98.9%
   * - Mutants caught, all and control
     - 100%, 80%
     - 100%, 85%
     - 96.7%, 100%
     - 96.7%, 100%

The top's wire length rose by 8.5%, past the record's 2%, which is why both runs were recorded
anew. The stages under their partitions lengthen the strip's broadcast wires, and the spare
cells add 585 cells at the top. The outline goals pass at both levels, and the top's register
check pairs every register, with no ``[[retimed]]`` entry.

Not run here: ``--release``, which the release run of the README makes from a clean checkout.
