S8 and S9: release runs from a clean checkout
=============================================

Both runs made ``make NUM_CORES=6 signoff SIGNOFF_FLAGS=--release`` on a fresh clone with an
empty build folder. The target rebuilds both levels from synthesis to GDS, writes the
partition's views, runs the whole sign-off command with the release bars on the partition and
then on the top, and then every own script with its fault run. ``--release`` fails any open
item of the command itself; ``signoff/pending`` holds only the project's own keys.

S8 ran on commit 8419293, before the bench cases of runs B7 and B8, and ended with exit 0 in
65.5 minutes. S9 ran on commit 16e8f0b, the release commit, which differs from 8419293 in the
testbench, Interface, one fault run of the Makefile (``bench-alignment-fault``) and the run
records, and ended with exit 0 in 87.5 minutes, longer because its new fault run builds the testbench at three lanes
and a CI run shared the machine for its first 28 minutes.

::

    S8  SIGNOFF PASS sic_beam: 30 passed; not applicable: frozen, antenna, levels, faults
        SIGNOFF PASS sic_top: 31 passed; not applicable: frozen, antenna, faults
        signoff: every level and own script passed
    S9  SIGNOFF PASS sic_beam: 30 passed; not applicable: frozen, antenna, levels, faults
        SIGNOFF PASS sic_top: 31 passed; not applicable: frozen, antenna, faults
        OPEN  flat_hold_shift_slow: -21.3 ps (sic_top, axi_clk_out), listed in signoff/pending
        OPEN  budget_use_func_beam_in_inputs: 434.2 ps of 400 ps (u_beam_5), listed in signoff/pending
        PASS  the alignment case fails on a cancel stream 3 cycles late
        signoff: every level and own script passed

Figures
-------

The rebuilt layouts repeat runs S6 and S7 exactly, as the flow does at a fixed thread count,
and the command's record check found every main figure within its 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 / S7 (--record)
     - S8 (release)
     - S9 (release)
   * - Partition setup / hold slack (ps)
     - +17.0 / +5.7
     - +17.0 / +5.7
     - +17.0 / +5.7
   * - Top setup / hold slack (ps)
     - +21.4 / +3.9
     - +21.4 / +3.9
     - +21.4 / +3.9
   * - Power at TT, partition / top (mW)
     - 62.0 / 383.3
     - 62.0 / 383.3
     - 62.0 / 383.3
   * - IR drop, partition / top (sign-off)
     - 0.26% / 0.82%
     - 0.26% / 0.82%
     - 0.26% / 0.82%
   * - Cells: partition placed, top placed, all levels
     - 53,374, 41,962, 309,705
     - the same
     - the same
   * - Coverage, lines and branches, partition / top
     - 100, 100 / 99.7, 98.9
     - the same
     - the same
   * - Mutants caught, all and control, partition / top
     - 100, 85 / 96.7, 100
     - the same
     - the same
   * - Bench packet cycles at L = 1,024
     - 568
     - 568
     - 568
   * - Bench time, partition / top (s)
     - not kept
     - 15.7 / 15.7
     - 28.2 / 16.7
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0

The own scripts gave the figures of the README as well: flat timing +4.7 ps setup at SS in
functional mode with the same three port groups over their budgets in the budget-use check (434.2 of 400,
349.0 of 330 and 340.5 of 330 ps in the worst instance at SS, listed in ``signoff/pending``), partitions -14.9 to +1.4 ps from the top's
mean clock arrival at SS and -4.2 to +7.0 ps at FF, and IR shares of both levels together of
VDD 0.51% and VSS 0.49% against 3% (S8 and S9).

Other DRC windows
-----------------

The DRC deck runs on a sample of each die's windows. On S9's layouts we drew other samples
with ``signoff run ... --only drc --seed N``, which is no sign-off run:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - sic_beam
     - S9, seed 2, seed 3
     - 44 of 216 in each
     - 0 violations in each; 30,384, 31,312 and 33,072 markers in rules that stock blocks break too
   * - sic_top
     - S9, seed 2
     - 292 of 1,458 in each
     - 0 violations in each; 342,001 and 338,741 such markers

We did not count how far the draws overlap, so the windows covered in all are not known.

Not run
-------

* Flat timing at TT, and the lane counts 2 and 3 beyond their bench and synthesis.
* Another draw of mutants (``--seed``).
