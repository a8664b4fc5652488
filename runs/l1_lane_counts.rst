L1, L2: two and three lanes per beam
====================================

The lane count ``LANES`` now builds at 2 and 3 as well as 4 (Plan, 'Lane count'). Run L1 is
two lanes and run L2 three. Both synthesized the partition and passed all eleven runs of the
top testbench, including the bit-exact ``exact`` run. Neither count was laid out.

Commands, from the repository's root at the commit that adds this record:

* ``make synth-sic_beam LANES=2`` and ``LANES=3``, into ``build/lanes_2`` and ``build/lanes_3``
* ``make modules-sic_beam LANES=2`` and ``LANES=3`` for the counts by unit
* ``make bench-sic_top LANES=2`` and ``LANES=3``
* ``make bench-lanes-fault``
* ``make synth-sic_beam`` and ``make bench-sic_top`` at four lanes
* the top's synthesis at each lane count with the recipe of ``synth-sic_top``, run by hand
  with the partition's timing view of the RTL-freeze build, because the target would first lay
  out the partition to make that view
* ``tools/equivalence.sh`` on each four-lane netlist against the RTL of commit 99008d2,
  taken out with ``git archive 99008d2 rtl``

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 3 lanes (L2)
     - 2 lanes (L1)
   * - Partition cells, synthesized, without the 8 SRAMs
     - 46,089
     - 38,340
     - 29,702
   * - Partition registers
     - 6,872
     - 6,297
     - 5,262
   * - Partition cell area (um2)
     - 6,562.9
     - 5,517.7
     - 4,267.6
   * - Clock at synthesis, by its layout estimate
     - met by 2 ps
     - met by 3 ps
     - met by 5 ps
   * - Rotators, correlators and scalers (cells, by unit)
     - 35,599
     - 26,570
     - 18,149
   * - Top's own cells, synthesized
     - 34,929
     - 34,700
     - 35,232
   * - ``FIGURE packet_cycles`` (workload run)
     - 568
     - 742
     - 1,082
   * - Limit, from 2L/lanes + 64
     - 576
     - 746
     - 1,088
   * - Top testbench, at the commit that adds this record
     - 11 of 11
     - 11 of 11
     - 11 of 11

The four-lane figures are those of runs S2 and S4. The unit counts come from the synthesis that
keeps the module borders (``make modules-sic_beam``), which gives the same totals as the flat
netlists at every lane count. The top's own cells change in the scheduler's pacing alone; the
rest of the difference is synthesis drawing the joint estimator anew, as it does for any change
of the text. The top at two and three lanes was synthesized with the four-lane partition's
timing view, whose ports are the same.

The lane serializers and the term gathering take 763 cells at two lanes and 552 at three, and
the pass control's group stages 26 registers more. The window banks, ingest and word alignment
keep their registers at every lane count.

Four lanes unchanged
--------------------

After the changes both levels at four lanes synthesize to netlists that are byte for byte those
of commit 99008d2, the commit before them (and those of the main build): 46,097 cells in the
partition with its SRAMs and 34,935 in the top with its six partitions. Equivalence of each new
netlist with the RTL of 99008d2 was proved with ``tools/equivalence.sh`` (partition 8 boxes, top
6 boxes, both EQUIVALENT in mode replace). The four-lane bench through the sign-off command
passes at both levels with ``bench_packet_cycles=568``, as before. Its coverage and mutant runs
(``make mutants-sic_beam`` and ``mutants-sic_top``) give the figures of runs S2 and S4: lines
and branches 100% and 100% in the partition and 99.4% and 98.7% in the top, mutants 100% and
80% (control) in the partition and 96.7% and 100% in the top. The survivors are those of run
B3, at lines that the change moved. The code of the other lane counts lies in generate branches
that four lanes switch off, which coverage does not count.

Bring-up failures
-----------------

The first two-lane workload run took every beat of the first estimate stream but its last::

    BENCH FAIL cycle 35075: replica streams of tag 96 not taken within 20000 cycles

The scheduler ended a stream on ``rep_valid && rep_ready_q && rep_last``. With four lanes
``rep_ready`` is ``rep_ready_q``, but with pacing the last beat could be offered in a cycle in
which ``rep_ready`` was held low, and the stream was closed without taking it. The stream now
ends on the handshake itself. The four-lane netlist is the same either way.

The first three-lane synthesis of the top missed the clock estimate by 177 ps on a path from
``cmd_length_q`` through the second-half compare into ``rep_ready``, an output port with a
330 ps budget. The compare now runs a cycle ahead, and the next cycle's ready is registered, so
that ``rep_ready`` comes from a register as with four lanes. The top's worst path is then the
same as at four lanes (61 ps over the estimate, ``beam_in_ready``, which layout closed in run
P15).

The partition's bench through the sign-off command then failed its design check, because the
top passed its lane count to the six partitions::

    fail bench/parameters: 6 overrides of the design's parameters: rtl/sic_top.sv:314 sic_beam #, ...

The partition is tested through the top, so the top counts as a bench of it. The top now takes
its count from the macro ``SIC_LANES`` as a local parameter, and its partition instances carry
no parameter but take the same macro as their default. The four-lane netlists stayed the same.

The project's simulator fails the ``exact`` run at two lanes and at four, where the sign-off
bench passes it::

    BENCH FAIL cycle 21223: exact packet 0: descriptor or replica streams not taken within 20000 cycles

The other ten runs passed in it at two lanes. The bench at two and three lanes is therefore built
with Verilator, the simulator of the sign-off bench (Tools, 'Notes').

Bench with the cases of run B5
------------------------------

Run B5 then added the ``wrap`` run and new cases to the top testbench, twelve runs in all. At
four lanes they passed, but at two lanes ``core_reset`` failed in its stale stream case::

    BENCH FAIL cycle 5182: the remodulator kept 77 beats through the reset, not 1 to 63
    BENCH FAIL cycle 7759: tag 33 took its own streams up to beat 0 of stream 0, not its estimate stream alone

Both failures were in the bench, not the design. The case resets the core 100 cycles after the
first beat of a 128-beat estimate stream, and it needs fewer beats left over than the next
packet's stream has (64), so that the packet finds ``rep_last`` early. At four lanes 102 beats had
been taken and 26 were left. With two lanes the scheduler takes a beat only every second
cycle (Interface, 'Replica'), so 51 had been taken and 77 were left. The packet then took 64 of
them, found no ``rep_last`` on its last beat and discarded on to the old ``rep_last``, which
ends the packet, as in the missing-``rep_last`` case of ``replica_errors``. None of its own
beats were taken, and the second failure follows from the first. This is the longer old stream
that the bench lists as not covered.

The case now counts its waits in beats at the lane count's pacing, as ceil(4n/lanes) cycles for
n beats. The reset falls 100 beats' time after the first beat (100, 134 and 200 cycles at
four, three and two lanes). With that change alone, two lanes left 27 beats but failed the
check of the stream position, which came 200 cycles after the packet's error was seen::

    BENCH FAIL cycle 7789: tag 33 took its own streams up to beat 58 of stream 0, not its estimate stream alone
    BENCH FAIL cycle 8089: rep_ready rose for the left-over cancel stream of tag 33

After the early ``rep_last`` the scheduler fills the estimate pass with zero beats and then
discards the packet's own 64-beat estimate stream, all at the lanes' pacing. At two lanes that
stream began at cycle 7673 and needed 128 cycles, so it was still running at the check. That
wait is now 200 beats' time as well (200, 267 and 400 cycles). At four lanes both waits are the
same as before, and the case kept 26 beats at cycle 5166 and ended at cycle 23927, as before.
The testbench alone changed.

.. list-table::
   :header-rows: 1

   * - Command
     - Lanes
     - Runs passed
     - ``packet_cycles``
     - Beats kept in ``core_reset``
   * - ``make NUM_CORES=3 bench-sic_top``, through the sign-off command
     - 4
     - 12 of 12 (bench 15 of 15 items)
     - 568
     - 26
   * - ``make NUM_CORES=3 bench-sic_top LANES=3``
     - 3
     - 12 of 12
     - 742
     - 26
   * - ``make NUM_CORES=3 bench-sic_top LANES=2``
     - 2
     - 12 of 12
     - 1,082
     - 27

The beats kept come from ``+test=core_reset +seed=8 +verbose`` on the same sources, built with
Verilator at each lane count. The two failing runs above serve as the fault runs of the
case's two checks. The partition's bench, coverage and mutants were not run again after the
change.

Fault run
---------

``make bench-lanes-fault`` copies the RTL, sets the scheduler's pacing at two lanes to nothing
and removes its own pacing assertion, and runs the two-lane workload. It must fail, and did, on
the partition's check that every beat fits two cycles of the lanes::

    FAIL  +test=workload
    %Error: lane_serializer.sv:66: Assertion failed in
        sic_top_tb.dut.u_beam_0.g_split_beats.u_replica_serializer.beat_fits_two_cycles
    PASS  the two-lane bench fails on beats at the four-lane rate

Not run
-------

* No floorplan, layout or sign-off at two or three lanes. The partition outline, which RTL
  freeze fixed for four lanes, was not derived for them.
* Coverage and mutants of the bench were not run at two or three lanes, nor the scan shift or
  the four-state reset run.
* The lane-count design has not had the independent review that an architecture change gets.
