S12 and CI7: release run and CI of release 1.1
==============================================

S12 made ``make NUM_CORES=6 signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 4cfe7dc
with an empty build folder, on a newly laid machine. The target rebuilds both levels from
synthesis to GDS, writes the partition's views, runs the whole sign-off command with the
release bars on the partition and then on the top, and then every own script with its fault
run. ``--release`` fails any open item of the command itself; ``signoff/pending`` holds only
the project's own keys. S12 ended with exit 0 in 107.4 minutes of wall clock (peak memory
8.4 GB), while CI7 shared the machine for its first 29 minutes.

::

    S12  SIGNOFF PASS sic_beam: 30 passed; not applicable: frozen, antenna, levels, faults
         figures: power_mw=35.147 setup_slack_ns=0.021662 hold_slack_ns=0.003667 synth_cells=46091
         SIGNOFF PASS sic_top: 31 passed; not applicable: frozen, antenna, faults
         figures: power_mw=222.14 setup_slack_ns=0.035772 hold_slack_ns=0.007574 synth_cells=35206
         OPEN  placed_slack_sic_top: WNS -15.9 ps, TNS -41 ps, listed in signoff/pending
         OPEN  budget_use_func_beam_in_inputs: 449.7 ps of 400 ps (u_beam_0), listed in signoff/pending
         OPEN  budget_use_func_beam_in_outputs: 401.9 ps of 400 ps (u_beam_2), listed in signoff/pending
         OPEN  budget_use_func_res_out_inputs: 385.2 ps of 330 ps (u_beam_0), listed in signoff/pending
         OPEN  budget_use_func_res_out_outputs: 343.9 ps of 330 ps (u_beam_2), listed in signoff/pending
         PASS  flat_hold_shift_slow: 17.4 ps (sic_top, u_correlation_collect.second_sum_q[4][11]$_DFFE_PP_/SI)
         PASS  flat_hold_shift_fast: 8.1 ps (sic_top, u_beam_0/u_beam_ingest.in_data_q[31]$_DFF_P_/SI)
         PASS  sram duty: every SRAM's gated pulses equal its enabled edges
         PASS  the assertion fails SRAM A gates tied open, the summary an SRAM pulsing on every edge and a missing bank line
         signoff: every level and own script passed

The record check of each level passed (16 of 16 items at the top): every main figure lies
within its 2% of ``runs/signoff.csv``, which runs S10 and S11 wrote. The rebuilt check held
the committed views of ``views/`` equal to the ones that this run wrote.

Figures
-------

The rebuilt layouts repeat run G1 and the sign-off runs S10 and S11 exactly, as the flow does
at a fixed thread count. The GDS files of S12 (six threads) and CI7 (four threads) are of equal
length at both levels and differ only in the date fields of their library and structure
records (189 records in the partition, 395 in the top, read record by record), so the table
compares figures rather than checksums.

.. list-table::
   :header-rows: 1

   * - Figure
     - G1, S10, S11, F6
     - S12 (release)
   * - Partition after the ECO stage, setup / hold (flow, ps)
     - +16.3 / +8.1
     - +16.3 / +8.1
   * - Top after the ECO stage, setup / hold (flow, ps)
     - +31.3 / +10.1
     - +31.3 / +10.1
   * - Partition setup / hold (sign-off, ps)
     - +21.7 / +3.7
     - +21.7 / +3.7
   * - Top setup / hold (sign-off, ps)
     - +35.8 / +7.6
     - +35.8 / +7.6
   * - Power at TT, partition / top with its partitions (mW)
     - 35.15 / 222.14
     - 35.15 / 222.14
   * - Cell area, partition / top (sign-off, um2)
     - 7,781.5 / 6,690.2
     - 7,781.5 / 6,690.2
   * - Flat, functional: setup at SS / hold at FF (ps)
     - +15.3 / +8.1
     - +15.3 / +8.1
   * - Flat, shift: hold at SS / FF (ps)
     - +17.4 / +8.1
     - +17.4 / +8.1
   * - Port groups within budget, functional mode
     - 8 of 12
     - 8 of 12, the same four over with the same figures
   * - Partition insertion at its registers, SS / FF (own clock report, ps)
     - 244.0 to 287.0 / 149.4 to 171.9
     - 244.0 to 287.0 / 149.4 to 171.9
   * - Partitions against the top's mean (own clock report, ps)
     - +6.0 at SS, +14.6 at FF at most
     - the same
   * - Own IR shares of both levels together, VDD / VSS
     - 0.50% / 0.46%
     - 0.50% / 0.46%
   * - SRAM enable duty over the workload (run D1)
     - 7.93%
     - 7.93% in every beam
   * - Mutants caught, all and control, partition / top
     - 100, 85 / 96.7, 100
     - the same survivors
   * - Equivalence of the final netlists with the RTL
     - proved at both levels
     - proved at both levels

CI7
---

CI7 ran ``.ci/run`` on a second fresh clone of commit 4cfe7dc, with an empty environment
beside PATH, side by side with S12: exit 0 in 28.6 minutes at four threads. Its final layouts
gave the flow's figures of G1 (partition +16.3 ps setup and +8.1 ps hold after the ECO stage,
top +31.3 ps and +10.1 ps, no router violation or unrouted net), its mutant runs caught 30 of
30 and 17 of 20 control mutants in the partition and 29 of 30 and 20 of 20 in the top, with the
survivors of release 1.0, and equivalence of both final netlists with the RTL was proved.

Not run
-------

* Flat timing at TT, and power under sustained back-to-back traffic, as for runs S10 and S11.
* CI on the commits after 4cfe7dc, which change run records, the README and the tag only; the
  CI run at the end of the work covers the last of them.
