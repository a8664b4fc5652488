W2: static IR drop under sustained back-to-back traffic
=======================================================

Run W2 is ``make NUM_CORES=1 ir-traffic`` and then ``make NUM_CORES=1 ir-traffic-fault`` on
commit bf83880, one thread and one process at a time. It read the release 1.3 layouts of runs
G2 and S17 (final databases and parasitics) and the activity files of run W1, and made neither
of them again.

The drop script of ``make ir-share`` now takes activity files. Each file is a case of one
session, and in each case every cell takes the power that the timer gives it under that
activity, read as the power script of W1 reads it. The grid, the sources every 5 um along the
supply pins and the corner (TT, 0.70 V) are those of ``ir-share``. The SRAMs stay at 6.7 mW
each, the full-access figure that the grid is sized for (Plan, 'Power'). In the sustained
window they draw 4.47 mW each with the 3 mW that sign-off adds (run W1), so the full-access
figure bounds them, and we kept it. The top takes each of its six partitions at the highest
total of the partition's cases in the same run, 85.84 mW under sustained traffic. That is the
partition's own drop run with its SRAMs at full access, and it lies above W1's 68.0 mW for the
same reason. All six partition instances ran, for the sustained window and for the workload.

Results
-------

A level's figure is its worst case on the rail. The sum adds the two levels' worst drops,
wherever they lie, so it is an upper bound.

.. list-table:: Static IR drop at TT in percent of 0.70 V
   :header-rows: 1

   * - Level
     - Rail
     - Workload (W2)
     - Sustained (W2)
     - ``ir-share`` (O1)
     - Sign-off (S17)
     - Share
     - Verdict
   * - ``sic_beam``
     - VDD
     - 0.35
     - 0.42
     - 0.22
     - 0.30
     - 1
     - within
   * - ``sic_beam``
     - VSS
     - 0.34
     - 0.39
     - 0.21
     - 0.27
     - 1
     - within
   * - ``sic_top``
     - VDD
     - 0.55
     - 0.77
     - 0.33
     - 0.45
     - 2
     - within
   * - ``sic_top``
     - VSS
     - 0.55
     - 0.60
     - 0.26
     - 0.47
     - 2
     - within
   * - Together
     - VDD
     - 0.90
     - 1.19
     - 0.55
     - 0.74
     - 3
     - within
   * - Together
     - VSS
     - 0.89
     - 0.98
     - 0.47
     - 0.73
     - 3
     - within

.. list-table:: Power that the grid carries in W2, in mW
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - Macros
     - Total
   * - ``sic_beam``, six instances
     - workload
     - 7.82 to 7.88
     - 8 x 6.70
     - 61.4 to 61.5
   * - ``sic_beam``, six instances
     - sustained
     - 32.08 to 32.24
     - 8 x 6.70
     - 85.7 to 85.8
   * - ``sic_top``
     - workload
     - 12.70
     - 6 x 61.48
     - 381.6
   * - ``sic_top``
     - sustained
     - 16.81
     - 6 x 85.84
     - 531.8

Each case's cell power equals W1's Liberty power less its SRAM group to within 1 uW, in all
twelve partition cases and both top cases (``u_beam_1`` sustained 32.24 mW), so the drop run
reads the activity as W1 did. The six partition instances give the same drop to 0.01 mV in
each run. The worst points are leaf clock buffers, in the partition at 54 to 55 um by 13 um
(``clkbuf_leaf_16_clk``, and ``clkbuf_leaf_3__007450_`` on VDD under sustained traffic), the
same area of the south band where sign-off found its worst (53.2, 13.2 um), and in the top
in the south logic strip (y = 22 um)::

    ir: sic_beam VDD 2.94 mV, 0.42% of 0.70 V, worst at clkbuf_leaf_3__007450_ (55.1340, 13.2300 um)
    ir: sic_beam typical corner, 85.8 mW, cells 32.2 mW under build/power/back_to_back/sic_beam_u_beam_1.activity (58414 pins and ports), 8 macros 53.6 mW
    ir: sic_top VDD 5.37 mV, 0.77% of 0.70 V, worst at clkbuf_leaf_36_clk (260.9820, 21.8700 um)
    ir: sic_top typical corner, 531.8 mW, cells 16.8 mW under build/power/back_to_back/sic_top.activity (10437 pins and ports), 6 macros 515.0 mW
    PASS  every level within its share and both within 3.00% on each rail, in every run

Sustained traffic takes the partition's cells from 7.8 to 32.2 mW, and its drop from 0.35% to
0.42%. The SRAMs at 53.6 mW carry most of its total in both runs. The top rises from
0.55% to 0.77% on VDD, mainly with the partitions' totals (61.5 to 85.8 mW each). Both levels
stay well inside their shares, and both together use 1.19% of the 3% on VDD.

At the same total power the workload's own activity gives the partition 0.35%, where
``ir-share`` gives 0.22% (61.4 against 61.3 mW). The activity puts a larger part of the cells'
power into the clock buffers, which ``ir-share`` spreads over all cells in the proportions of
the default activity. ``ir-share`` therefore reads the local drop low by about 0.13 points.
Sign-off, with the workload's activity and the SRAMs at their workload figure (3.43 mW each),
lies between the two at 0.30%.

Runs
----

``make ir-traffic`` took 90 s: 29 and 34 s for the partition's two sessions of six cases, 12
and 14 s for the top's. ``make ir-traffic-fault`` took 13 s and passed::

    FAIL  sic_beam VDD 0.42% in sustained, over its 0.01% share
    FAIL  VDD 1.19% for both levels together in sustained, over the 0.10% budget
    FAIL  ir traffic: build/ir_traffic/fault/no_vss/back_to_back/sic_top.txt has no VSS drop
    Error: ir_share.tcl, 235 ir: no pin _051246_/NO_SUCH_PIN in sic_beam
    Error: ir_share.tcl, 235 ir: cannot read 'pin g_bank_0 0.5' in build/ir_traffic/fault/three_fields.activity
    Error: ir_share.tcl, 42 ir: missing activity file build/ir_traffic/fault/missing.activity
    PASS  the IR summary fails on a share of 0.01%, a budget of 0.1% and a missing rail, the drop run on an unknown pin, an unreadable line and a missing activity file

The drop script without activity files wrote results equal to those of run O1, line for line,
before the change and on commit bf83880 (23 s for both levels). The power script, which now
reads its activity through the shared reader, wrote W1's workload results for all seven files
byte for byte. That check ran on the working tree before the commit, with the same reader.

Not checked
-----------

* The drop is static. The step of about 87 mW in the SRAMs' clock load at the first cancel
  read, in all six partitions on one edge, is not checked by this run or by sign-off.
* The SRAM figure of 6.7 mW rests on the abstract SRAM model and the specification's 3 mW
  estimate. It is an estimate, as are the drops that it carries.
* The top sees each partition as one instance at one power figure, as in ``ir-share``, and the
  sources are ideal, with no package or bump model.
* TT only, with one seed of ``back_to_back``, and without glitch power. Decap, filler and tap
  cells have no Liberty and draw nothing.
* ``make signoff`` runs ``ir-traffic`` and its fault run among its own scripts from commit
  4e4a0bc on. Release 1.3's commit b3a11b3 predates them, so its release run does not run them.
