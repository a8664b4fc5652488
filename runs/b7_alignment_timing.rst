B7: pass timing by alignment, and replica errors at L = 64
==========================================================

The bench held every packet to one start of the cancel stream (54 cycles, and 57 with fewer
lanes), and no case timed the passes per offset mod 4 at two and three lanes. Interface,
'Scheduling' gives 58 cycles at two and three lanes, and the plan 56 after an aligned packet
and 58 after a misaligned one. The replica error rule names the stream's L/4-th beat, and
`replica_errors` tested it with long packets only. We added the `alignment` case at the end
of the `offsets` run and a second part of `replica_errors` at L = 64, the shortest length
that Interface, 'Descriptors' allows. `tb/README.rst` gives each bound and its source.

While writing the case we found that the bench's gap check before the next estimate stream
took the extra cycle from the next packet's offset, where Interface names the cancelled
packet's, and added one cycle at every lane count. It now follows the cancelled packet, with
two cycles at two and three lanes. The general start limit is 58 at two and three lanes.

All figures are from commit 5d12296 on branch `bench-alignment`. The RTL is that of main at
8419293.

Pass timing
-----------

The chain is six 1,024-sample packets and eight of 64 on all six beams, back to back, with a
remodulator that never pauses. Every misaligned packet is followed by an aligned one. A row
gives the estimate stream from its first beat to its last inclusive, the cycles from the last
estimate beat to the first cancel beat, and from the last cancel beat to the next packet's
first estimate beat, each with its limit (the last one a minimum). Rows that repeat an
earlier one are left out. The 64-sample rows are the same as the 1,024-sample rows in the
last two columns at every lane count.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Offset mod 4
     - L
     - Next offset mod 4
     - Estimate (limit)
     - Cancel start (limit)
     - Next start (least)
   * - 4
     - 0
     - 1,024
     - 0
     - 256 (256)
     - 52 (54)
     - 4 (4)
   * - 4
     - 0
     - 1,024
     - 2 or 3
     - 256 (256)
     - 52 (54)
     - 5 (4)
   * - 4
     - 1, 2, 3
     - 1,024
     - 0
     - 256 (257)
     - 53 (54)
     - 5 (5)
   * - 4
     - 0
     - 64
     - 0
     - 16 (16)
     - 52 (54)
     - 4 (4)
   * - 4
     - 1, 2, 3
     - 64
     - 0
     - 16 (17)
     - 53 (54)
     - 5 (5)
   * - 3
     - 0
     - 1,024
     - 0
     - 341 (342)
     - 54 (56)
     - 4 (4)
   * - 3
     - 0
     - 1,024
     - 2 or 3
     - 341 (342)
     - 54 (56)
     - 6 (4)
   * - 3
     - 1, 2, 3
     - 1,024
     - 0
     - 341 (343)
     - 56 (58)
     - 6 (6)
   * - 3
     - 0
     - 64
     - 0
     - 21 (22)
     - 54 (56)
     - 4 (4)
   * - 3
     - 1, 2, 3
     - 64
     - 0
     - 21 (23)
     - 56 (58)
     - 6 (6)
   * - 2
     - 0
     - 1,024
     - 0
     - 511 (512)
     - 54 (56)
     - 4 (4)
   * - 2
     - 0
     - 1,024
     - 2 or 3
     - 511 (512)
     - 54 (56)
     - 6 (4)
   * - 2
     - 1, 2, 3
     - 1,024
     - 0
     - 511 (513)
     - 56 (58)
     - 6 (6)
   * - 2
     - 0
     - 64
     - 0
     - 31 (32)
     - 54 (56)
     - 4 (4)
   * - 2
     - 1, 2, 3
     - 64
     - 0
     - 31 (33)
     - 56 (58)
     - 6 (6)

Every interval is within its limit, so the case lists no miss. After a misaligned packet the
cancel stream starts two cycles later than after an aligned one at two and three lanes, and
one cycle later at four lanes. The longest start was 56 cycles, two below the 58 that
Interface allows at two and three lanes. After an aligned packet that a misaligned one follows,
the design leaves the longer gap of the misaligned packet (5 at four lanes, 6 with fewer),
which Interface allows as a minimum.

At four lanes a misaligned estimate stream takes L/4 cycles, one less than the L/4 + 1 that
Interface gives without "at most". A stream of L/4 beats without pauses cannot be shorter, so
we hold the figure as a bound. Interface could say "at most" in that cell as it does for
fewer lanes.

The rows at three and two lanes come from the `offsets` logs of `make NUM_CORES=1
bench-sic_top LANES=3` and `LANES=2`, which also printed::

    FIGURE packet_cycles 742
    bench sic_top at 3 lanes passed
    FIGURE packet_cycles 1082
    bench sic_top at 2 lanes passed

Replica errors at L = 64
------------------------

Nine packets of 64 samples follow the ten of `replica_errors`, with replica pauses: a correct
one, an estimate stream with `rep_last` on beat 15, a correct one, an estimate stream without
`rep_last` on beat 16, a correct one, an aligned cancel stream ending on beat 15, a correct
one, a cancel stream without `rep_last` on beat 16 that ends 6 beats later, and a correct one.
At four, three and two lanes every fault gave LAST_TAG outcome 3, every correct packet
outcome 0, and the counters matched::

    CNT_DONE 10 with 10 done packets and 4 whose cancel stream had the wrong length

The short cancel stream was cancelled over its first 52 samples and left samples 60 to 63
unchanged, and the long one was cancelled over its first 56.

Bench time
----------

`signoff run signoff/sic_top.toml -j 2 --only bench --out build/so_bench`
at four lanes passed all twelve runs, and gave the four-lane rows above from the `offsets`
log::

    PASS  bench        15 of 15 items passed, 103 s
    figures: bench_packet_cycles=568

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8419293)
     - After (5d12296)
   * - Cycles simulated, all runs
     - 651,601
     - 670,129
   * - `offsets`, cycles and seconds
     - 36,753, 0.94 s
     - 52,001, 1.44 s
   * - `replica_errors`, cycles and seconds
     - 30,513, 0.75 s
     - 33,793, 0.78 s
   * - `rtl_simulation_s`, all runs
     - 15.7 s
     - 15.4 s

The figures before come from `make NUM_CORES=3 bench-sic_top` at 8419293. Both were run on
this machine with other jobs, so the whole bench moves by more than the
0.5 s that the two runs added. The 103 s of the check include the build.

Fault runs
----------

We planted three faults in a copy of `rtl/scheduler.sv` at four lanes, each switched on by a
plusarg of that copy only, and ran `+test=alignment +seed=13` with each. The same copy without
a plusarg passes the case and gives the four-lane rows above.

* `+fault=span` holds `rep_ready` low in the cycle after every beat::

      BENCH FAIL cycle 16080: tag 33: estimate stream took 511 cycles for 256 beats

* `+fault=start` delays the estimator's `done` by three cycles, and with it the cancel
  command and stream::

      BENCH FAIL cycle 15573: tag 33: cancel stream started 56 cycles after the last estimate beat

* `+fault=gap` drops the extra cycle of a misaligned packet from the gap (its assertion in
  the copy too). The next packet after a misaligned one starts 4 cycles after the last cancel
  beat. The old check, which took the next packet's offset, would have passed these, because
  each such packet is aligned::

      BENCH FAIL cycle 15574: tag 40: first estimate beat 4 cycles after the last cancel beat

  The partition's bank assertion then stops the run, because a word is read on the edge of
  its write-back.

Each fault was caught by the check that every packet gets, which uses the same limits as the
case. The first two runs stopped at the bench's limit of 25 failures, and the third at the
assertion, before the case printed its table.

The case's own bound after an aligned packet at two and three lanes (56 cycles) is held by
`make bench-alignment-fault`, which `make signoff` runs. It copies the RTL, delays the
estimator's `done` into the scheduler by three cycles in `sic_top`, turns off the scheduler's
own bound on that interval, and runs `+test=alignment` at three lanes. At commit 1a57871 plus
the target it ended as it must (8 minutes at four threads, most of it the build)::

    BENCH FAIL cycle 20292: tag 40 (L 1024, offset mod 4 0): first cancel beat 57 cycles after the last estimate beat, limit 56
    BENCH FAIL cycle 20292: tag 54 (L 1024, offset mod 4 0): first cancel beat 57 cycles after the last estimate beat, limit 56
    PASS  the alignment case fails on a cancel stream 3 cycles late

Without the second edit the scheduler's assertion on the same interval stops the run first.

`make NUM_CORES=1 bench-lanes-fault` still fails its two-lane workload run on the planted
pacing fault, as before::

    FAIL  +test=workload
    %Error: lane_serializer.sv:66: Assertion failed in
        sic_top_tb.dut.u_beam_0.g_split_beats.u_replica_serializer.beat_fits_two_cycles
    PASS  the two-lane bench fails on beats at the four-lane rate

Not run
-------

* The fault runs of the general checks at two and three lanes.
* Coverage and mutants at any lane count, and the partition's bench.
* Packets other than 1,024 and 64 samples in the case, and pauses in the remodulator. With
  pauses Interface gives no timing.
