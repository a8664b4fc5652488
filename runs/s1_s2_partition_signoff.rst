S1 and S2: whole sign-off runs of the partition
===============================================

S1 was the first whole ``signoff run`` of ``sic_beam``, on the final layout of commit 55e430f
(18.5 minutes at ``-j 6``). It failed two checks::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 94.656 ps (at most 60), g_bank[0].u_bank.saturated_q$_DFF_P_/CLK; 39 of 6872 pins over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sic_beam: run once with --record, and commit it

Every other check passed, timing at all corners in both modes among them (setup +19.1 ps, hold
+2.1 ps), and DRC, LVS, IR drop (0.27%), power (61.9 mW at TT with the workload's activity) and
the mutants (90% and 80%). The slew came from two SRAM clock pins hung on one register leaf,
fixed in run P15.

S2 repeated the whole run with ``--record`` on the rebuilt partition (commit 6437dd6's
constraints and flow) and ended with SIGNOFF PASS::

    figures: bench_packet_cycles=568 synth_cells=46089 die_area_um2=19830 core_area_um2=19173
      cell_area_um2=7960.8 wire_length_um=4.407e+05 power_mw=61.823 period_ns=0.7407
      setup_slack_ns=0.014933 hold_slack_ns=0.009813 timed_endpoints=28762 exceptions=4
    SIGNOFF PASS sic_beam: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
   * - Setup, hold (worst corner and mode)
     - +19.1 ps, +2.1 ps
     - +14.9 ps, +9.8 ps
   * - Clock-pin slew at TT
     - 94.7 ps (fail)
     - 37.2 ps
   * - Static IR drop
     - 0.27%
     - 0.26% (1.85 mV)
   * - Power at TT
     - 61.9 mW
     - 61.8 mW
   * - Mutants caught, all and control
     - 90%, 80%
     - 100%, 80% (four control survivors left)

The run's notes say what it left out or estimated: the DRC deck ran on 44 of the die's 216
windows; the SRAM has no layout and is read as its LEF pins in DRC and LVS; ASAP7 has no LVS
deck, so the metal was traced to the cells' pins without device extraction; paths through the
SRAM rest on its typical-only view. S2's bench read a testbench that carried a new exact case
still being written at the time.
