S18: release run of 1.3 on its release commit, alone on the machine
===================================================================

S18 is ``make NUM_CORES=12 signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit b3a11b3
(tag ``v1.3``) with an empty build folder, started at 01:18:23 UTC under GNU time, with nothing
else building a testbench or running the sign-off command. The other work of the session read
finished layouts at one thread (runs A1, A2 and W2) and took under two minutes of CPU at a time.
One slip is recorded: at 05:24 a ``make -n signoff`` in a scratch clone, meant to check that the
Makefile parses, started the sign-off command there, since make runs a recipe line that calls
``$(MAKE)`` even with ``-n``. It stopped within 60 s on missing files, having read nothing of
S18's build.

The run rebuilt both levels from synthesis to GDS, the routed views and the hand-off, ran the
sign-off command on the partition and then the top, and then the own scripts one after another.
The flow took 7 minutes at twelve threads, and its figures equal run G2's::

    route: wns 10.0 ps, tns 0 ps, cells 54697, cell area 7838.1 um2, utilization 70.18%
    eco: hold wns 7.7 ps, tns 0 ps
    route: wns 15.7 ps, tns 0 ps, cells 43514, cell area 6608.4 um2, utilization 88.77%
    eco: hold wns 10.0 ps, tns 0 ps
    handoff: 20 files in build/handoff/MANIFEST.csv, commit b3a11b3c5a8f, tree clean

Sign-off
--------

Both levels passed with the release bars::

    SIGNOFF PASS sic_beam: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sic_top: 31 passed; not applicable: frozen, antenna, faults

The partition's run ended at 02:47:44 (82 minutes) and the top's at 04:26:28 (99 minutes). The
``record`` check passed at both levels (15 and 16 items), and every figure that
``runs/signoff.csv`` keeps for S17 (13 for the partition, 14 for the top) is equal in the two
reports: setup +7.4 and +28.7 ps, hold +4.3 and +7.8 ps, power 35.16 and 222.75 mW, synthesized
cells, cell area, wire length and timed endpoints among them. So are the figures that S17's
record gives besides: the partition's clock skew of 16.1 ps, IR drop 0.30% and 0.47%, coverage
100/100% and 99.7/99.0%, and mutants 100/85% and 96.7/100% with the same survivors. The
``rebuilt`` check held the committed views equal to the rebuilt ones. The partition passed 30 checks where S17 passed 29, because ``record`` applies
to a release run and was not applicable to S17's recording run.

Own scripts
-----------

From 04:26 the own scripts ran in the order of ``make signoff``. Every target and every fault
run up to ``mutant-proof-fault`` passed, with O1's figures: checks, routed checks, equivalence
(both levels EQUIVALENT), scan shift, reset run, SRAM paths and duty, flat timing (+10.0 ps
setup at SS and +8.1 ps hold at FF in ``func``, +23.5 and +8.1 ps hold in shift), clock report
(partitions +2.5 ps from the top's mean at SS, +10.7 ps at FF), IR shares (partition 0.22% and
0.21%, top 0.33% and 0.26%), hand-off faults, risks and the mutant proof fault run.

The remaining targets build the top testbench over and over. The sign-off runs and those before
them had taken 4 h 08 min, and the rest of the list (``bench-lanes-fault``,
``bench-alignment-fault``, the nine bench faults, the bench case, the spares, the BEAM_DISABLE
paths and the back-to-back power) would have taken about three hours more in series, past the
end of the session. We therefore stopped the loop at 05:31:56, as ``bench-lanes-fault`` began,
and ran the remaining targets in the same checkout and build folder, still alone on the
machine, as two make runs side by side at seven threads each:

- ``make -k bench-faults bench-cases bench-cases-fault``
- ``make -k power-back-to-back power-back-to-back-fault spares spares-fault disable-paths
  disable-paths-final disable-paths-fault``
- and after the first of them, ``make -j2 -k bench-lanes-fault bench-alignment-fault`` at five
  threads

Both runs ended with exit status 0, in 29.1 and 32.7 minutes. All nine planted bench faults
were caught, each with its own message, for example::

    BENCH FAIL cycle 58969: tag 57, BEAM_DISABLE written from 00000004 to 00000000, start without the write 5 edges after it: LAST_TAG outcome 0, expected 2
    PASS  the bench fails on the fault settling_zero
    BENCH FAIL cycle 38847: tag 117 with every masked beam disabled: LAST_TAG outcome -1, expected 0
    PASS  the bench fails on the fault empty_check_cleared

The back-to-back power run wrote a table equal to run W1's byte for byte (partition 67.85 to
68.01 mW, top with its six partitions 424.48 mW, both over their targets; workload 35.3 and
224.3 mW), from the same sustained window::

    sustained window 14209.110 to 20089.890 ns: 14 packets, 567.64 cycles each, 2.3784 million packets a second against the limit of 2.3439 million (576 cycles)
    power: back_to_back sic_top with six partitions 424.48 mW over 300 mW

Its fault run, the bench case and its fault run, the spare count (0 of 520 used) and the
BEAM_DISABLE paths (+180.4, +154.0 and +421.2 ps at placement, +87.6, +160.5 and +400.5 ps on the
final top, as in O1) passed with their fault runs.

``bench-lanes-fault`` and ``bench-alignment-fault``, which build the top testbench at two and
three lanes with optimisation, started at 06:06 as a third make run beside the end of the
second. Their builds had not ended at 06:48, when we stopped them to end the session, so these
two fault runs were not made in S18. They passed in O1 on the same layouts, RTL and bench.

Time and memory
---------------

At twelve threads, alone on the machine (15 cores, 47 GB):

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Minutes
   * - Flow of both levels, routed views, hand-off
     - 01:18:23
     - about 01:25
     - 7
   * - Sign-off of the partition
     - about 01:25
     - 02:47:44
     - 82
   * - Sign-off of the top
     - 02:47:44
     - 04:26:28
     - 99
   * - Own scripts up to ``mutant-proof-fault``
     - 04:26:28
     - 05:31:56
     - 65
   * - Bench faults and case (seven threads)
     - 05:34:13
     - 06:03
     - 29
   * - Power, spares, BEAM_DISABLE paths (seven threads, beside the bench faults)
     - 05:34:13
     - 06:07
     - 33
   * - Lane and alignment fault runs (five threads each, side by side), stopped unfinished
     - 06:06
     - 06:48
     - 42

The two C++ files of the optimised top testbench took about 25 minutes a build, in the sign-off
command's bench, activity, coverage, mutant and gate-level checks and in ``sram-duty`` and its
fault run, and about 3 minutes in the fault builds, which skip the optimisation. Summed in
series, the steps after the mutant proof's fault run would have taken about three hours, so an
uninterrupted run takes about seven hours on this machine.

Memory in use on the machine, sampled every 20 s by ``free``, peaked at 27,752 MiB at 03:23,
during the top's sign-off. GNU time's report of the first part was lost when the loop was
stopped. The largest process, sampled every 20 s from 05:25 on and by GNU time in the
continuation, took 7.5 GiB (7,877,720 KiB: the conversion of the back-to-back power bench); the
bench fault runs peaked at 3.9 GiB.

Verdict
-------

Every check of the sign-off command passed at both levels under the release bars, and every own
script of ``make signoff`` that ran passed on the one build of the release commit, with the
figures of G2, S17, O1 and W1. Two fault runs of the list, ``bench-lanes-fault`` and
``bench-alignment-fault``, were not made. The run is not one uninterrupted ``make signoff``: its
own scripts ran in two parts, in the same checkout and build folder. The continuation rebuilt no layout, view or
netlist; the only stamp that it found new was that of the power bench, built there for the
first time.
