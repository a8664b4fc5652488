S10, S11 and F6: sign-off of the gated layouts
==============================================

Runs S10 (partition) and S11 (top) were whole ``signoff run signoff/LEVEL.toml --record`` at
six and eight threads on the layouts of run G1, the partition first because the top's levels
check reads its result. F6 is ``make flat`` on the same layouts, with the budget use and the
views against flat. The flow inputs are those of commit b34a4bd, and the committed views,
pending list and record of commit 6120016.

::

    S10  SIGNOFF PASS sic_beam: 29 passed; not applicable: frozen, antenna, levels, faults, record
         figures: power_mw=35.147 setup_slack_ns=0.021662 hold_slack_ns=0.003667 synth_cells=46091
    S11  SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, faults, record
         figures: power_mw=222.14 setup_slack_ns=0.035772 hold_slack_ns=0.007574 synth_cells=35206

Both record checks are not applicable in a ``--record`` run, which writes the figures to
``runs/signoff.csv`` instead. The partition's power moved from 62.0 to 35.1 mW, far beyond the
record's 2%, so a plain run would have failed that check until the file was renewed.

Power
-----

Each SRAM's clock pin now draws 0.29 mW over the workload against 3.64 mW free-running, as the
duty of run D1 gave (7.93%). The 3 mW a macro that sign-off adds does not change. The eight
ICGx8DC gates take 2.9 to 3.1 uW each.

.. list-table:: Power at TT over the workload, as sign-off measures it
   :header-rows: 1

   * - Figure
     - Release 1.0 (S6, S7)
     - Release 1.1 (S10, S11)
     - Target of 1.1
   * - Partition
     - 61.99 mW
     - 35.15 mW
     - 48 mW
   * - SRAMs of the partition, with the 3 mW each
     - 54.29 mW (88%)
     - 27.43 mW (78%)
     -
   * - Top with its six partitions
     - 383.30 mW
     - 222.14 mW
     - 300 mW
   * - Top's own cells
     - 11.36 mW
     - 11.26 mW
     -

D1's estimate was 35.2 mW for the partition and 222.6 mW for the top, within 0.3%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Partition setup / hold (sign-off, ps)
     - +17.0 / +5.7 (S6)
     - +21.7 / +3.7 (S10)
   * - Top setup / hold (sign-off, ps)
     - +21.4 / +3.9 (S7)
     - +35.8 / +7.6 (S11)
   * - Partition clock at its registers, sign-off's mean and skew (ps)
     - SS 251.5, FF 155.6, skew 24.7 (S6)
     - SS 253.0, FF 158.3, skew 40.3 (S10)
   * - Partition insertion at its registers, own clock report (ps)
     - SS 240.1 to 305.1
     - SS 244.0 to 287.0 (mean 251.0), FF 149.4 to 171.9 (mean 155.5)
   * - Hold buffers in the partition
     - 2,399
     - 1,611
   * - Cell area, partition / top (sign-off, um2)
     - 7,822.6 / 6,533.7
     - 7,781.5 / 6,690.2
   * - Synthesized cells, partition / top
     - 46,089 / 34,498
     - 46,091 / 35,206
   * - Static IR drop, partition / top (sign-off)
     - 0.26% / 0.82%
     - 0.29% / 0.65%
   * - Own IR shares of both levels together, VDD / VSS
     - 0.51% / 0.49%
     - 0.50% / 0.46%
   * - Flat, functional: setup at SS / hold at FF (ps)
     - +4.7 / +8.1 (F5)
     - +15.3 / +8.1 (F6)
   * - Flat, shift: hold at SS / FF (ps)
     - -21.3 / -12.3 at ``axi_clk_out`` (F5)
     - +17.4 / +8.1 (F6)
   * - Mutants caught, all and control, partition / top
     - 100, 85 / 96.7, 100
     - 100, 85 / 96.7, 100
   * - Coverage, lines and branches, partition / top
     - 100, 100 / 99.7, 98.9
     - 100, 100 / 99.7, 98.9

The partition's skew by sign-off's measure rose from 24.7 to 40.3 ps and its hold slack fell by
2 ps. The gates hang on leaf input nets after the tree is balanced, with up to 35 um of wire
each, which slows the registers below those nets (design review, finding 29). Sign-off's
clocks check passes. The own clock report, which takes the earliest and the latest register,
shows a narrower spread than in release 1.0. Run K3 later traced sign-off's 40.3 ps to the 88
registers on the eight leaves whose input nets carry the SRAMs' gates (``runs/k3_partition_skew.rst``).

The release 1.0 figures of the own IR shares kept each SRAM at 6.7 mW because sign-off then
counted the SRAMs at about that. The 1.1 script keeps the SRAMs at that full-access figure,
for which the grids are sized, and takes the cells' share of the sign-off power.

Budget use
----------

Worst time used outside the partition over the six instances at SS, functional mode (ps):

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget
     - Release 1.0 (F5)
     - Release 1.1 (F6)
   * - ``rep_*`` in
     - 350
     - 301
     - 258.4
   * - ``cmd_*`` in
     - 420
     - 307
     - 269.6
   * - ``corr_*`` out
     - 250
     - 69
     - 79.7
   * - ``win_*`` out
     - 250
     - 66
     - 82.6
   * - ``stat_*`` out
     - 370
     - 167
     - 102.3
   * - ``beam_in_*`` in
     - 400
     - 434.2
     - 449.7
   * - ``beam_in_*`` out
     - 400
     - 398.0
     - 401.9
   * - ``res_out_*`` in
     - 330
     - 349.0
     - 385.2
   * - ``res_out_*`` out
     - 330
     - 340.5
     - 343.9
   * - ``rst_n`` in
     - 410
     - 372
     - 356.3
   * - ``scan_in*`` in
     - 500
     - 447
     - 445.1
   * - ``scan_out*`` out
     - 500
     - 487
     - 457.8

The three north groups of run P16 stay over, and the beam outputs now are too, by 1.9 ps. All
four are north ports, where the top's port buffers and the offset of the chip-wide reference
register set the time outside (run P16). The north inputs lost 15 to 36 ps: the partitions'
registers ended +1.5 to +6.0 ps from the top's mean at SS, where release 1.0 had them at -14.9
to +0.2 ps, and an input pays for every picosecond that the partition is late. That is the
trade that P16 showed between the inputs and the outputs of the same ports. The four groups are
listed in ``signoff/pending`` with these figures. In shift mode every group is within its
budget.

Flat timing meets in both modes at both corners, and the forwarded clock is now a generated
clock in shift mode too (commit 1586c4b), so the two rows of its hold miss are gone::

    PASS  flat_hold_shift_slow: 17.4 ps (sic_top, u_correlation_collect.second_sum_q[4][11]$_DFFE_PP_/SI)
    PASS  flat_hold_shift_fast: 8.1 ps (sic_top, u_beam_0/u_beam_ingest.in_data_q[31]$_DFF_P_/SI)

Mutants
-------

The draw put no mutant on the SRAMs' gates or on ``port_enable_q``. The survivors are those of
release 1.0: three control mutants in ``pass_control`` and ``joint_estimator.sv:91`` in the
top. A gate left open is caught by the RTL's assertion, which ``make sram-duty-fault`` shows.

Not run
-------

* Flat timing at TT, and power under sustained back-to-back traffic, which the released
  testbench does not run (Plan, 'Power').
* A draw of other DRC windows on these layouts.
