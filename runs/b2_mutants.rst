B2: mutants and the exact-residual run
======================================

The first mutant check of the top, with the ten runs of the bench and a depth limit of 20 dB,
caught 18 of 30 mutants (60%, limit 85%). Most survivors sat in the datapath, where an error in
a low bit or a carry leaves the cancellation still deeper than the depth check asks::

    survivor 5 (all): rtl/correlator.sv:151: ...product_carry_q[115] stuck at 0
    survivor 16 (all): rtl/cordic_vectoring.sv:43: bit 13 of '-x_guard' inverted
    survivor 17 (all): rtl/carry_save_adder.sv:12: bit 21 of 'a ^ b' stuck at 1

Two better tests followed. The depth run now holds clean packets to the specified 50 dB, and a
new run, `exact`, compares every residual sample and the estimator's registers bit-exactly with
the reference model on a case that `model/write_exact_case.py` writes.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After (CI1)
   * - Top, all mutants
     - 18 of 30
     - 29 of 30
   * - Top, control mutants
     - not read
     - 19 of 20
   * - Partition, all mutants
     - 21 of 30
     - 27 of 30
   * - Partition, control mutants
     - not read
     - 16 of 20

Survivors that remain in CI1. Each is a weakness of the bench that needs a test. Run B3 below
takes them one by one.

* `rtl/carry_save_adder.sv:14` and `:12`, in the amplitude scaling's and the lane reduction's
  adder trees, and `rtl/correlation_reduce.sv:66`, a carry register of the lane reduction.
* `rtl/pass_control.sv:396` and `:534`: lost resets of `lane_valid_q` and `saturated_q`.
* `rtl/pass_control.sv:251` and `:499`: `beat_read` and `move_current` inverted.
* `rtl/pass_control.sv:469`: `release_previous` stuck at 1 (top).
* `rtl/joint_estimator.sv:91`: `sum_valid` stuck at 1 (top).

Run B3: tests for the CI1 survivors
-----------------------------------

B3 repeats the bench, coverage and mutant checks of both levels
(`signoff run signoff/sic_top.toml --only lock,design,bench,coverage,mutants`, and the same
with `signoff/sic_beam.toml`) after one change to the bench, described below. Every run passes
on the unmutated RTL, and the draw is the same as in CI1.

.. list-table::
   :header-rows: 1

   * - Check
     - CI1
     - B3
   * - Top, all mutants
     - 29 of 30
     - 29 of 30
   * - Top, control mutants
     - 19 of 20
     - 20 of 20
   * - Partition, all mutants
     - 27 of 30
     - 27 of 30
   * - Partition, control mutants
     - 16 of 20
     - 16 of 20

The top's control survivor is now caught::

    94,control,caught,"test=backpressure,seed=5",rtl/pass_control.sv:469: u_beam_3.u_pass_control.release_previous stuck at 1
    BENCH FAIL cycle 17081: tag 33 (offset 100, length 64) beam 3: residual only 0.0 dB below the packet, 20.0 dB needed

When the next packet's estimate command comes before a packet's last write-back, the older
packet moves to the second slot of the eviction hold. With `release_previous` stuck at 1 that
slot is freed on the next cycle, so the older packet's release later clears the newer packet's
slot instead, and the newer packet loses its protection for the rest of its passes. No run had
a packet that needs the hold start right behind another one in the same beam. In
`backpressure` the packet whose cancel stream is delayed past the eviction point now follows a
64-sample packet at offset 201 in beam 3, and starts 5 cycles after that packet's last cancel
beat. The run fails if that gap exceeds 16 cycles, so that the case cannot silently go away.
With the mutant, beam 3 evicts the delayed packet before its cancel pass. We saw the gap check
fail once, on a copy of the bench that releases the delayed packet 400 samples later::

    BENCH FAIL cycle 19561: tag 33 started 1516 cycles after tag 40, not back to back

That packet is then also dropped as too close to eviction, as Interface, Scheduling requires,
so the same run also reports its depth and the counters.

We traced each remaining survivor to the ports. For most of them we found no input that the
interface allows which changes an output, so they stay as survivors, within the bars
(26 of 30 and 14 of 20 at each level).

* `rtl/pass_control.sv:396` and `:534`, lost resets of `lane_valid_q` and `saturated_q`. Each
  register takes a signal that is itself reset (`data_estimate_q`, and the banks' own
  `saturated_q`), so both are 0 from the second cycle of any reset. The partition's reset is
  the top pin sampled on `clk`, so only a pin pulse sampled low on a single edge, far below the
  16-cycle minimum, could show them. A mid-traffic reset with the register set cannot, and
  `core_reset` already has one during an estimate pass.
* `rtl/pass_control.sv:251`, `beat_read` inverted for `read_offset_q`. The mutant loads the
  offset on the idle cycles before a pass's first beat instead of on the beats, and both give
  the command's offset. They differ only if the first beat reaches the partition on the first
  cycle after its command is registered, which the 2-cycle lead of the command (Interface,
  Beam partition) rules out. The new back-to-back pair in `backpressure` (offset 1 mod 4, then
  0 mod 4) does not catch it.
* `rtl/pass_control.sv:499`, `move_current` inverted. The older packet's slot takes the newer
  packet's first word one cycle after the move, so the older packet loses its hold only until
  its own last write-back, long after its first word was written back. At most
  `beam_in_ready` rises a few cycles early. The interface does not give the write-back edge
  R as a number, so the bench cannot check that timing, and the new `backpressure` case does
  not catch it.
* `rtl/joint_estimator.sv:91`, `sum_valid` stuck at 1 (top). Outside the six summing steps the
  beam select rests on beam 0, so the extra loads write beam 0's own normalization shift again.
  They would differ only if beam 0's sums changed while the estimator runs, and the collector
  holds them from the last correlation result until the next estimate pass.
* `rtl/carry_save_adder.sv:14`, in lane 2's quadrature amplitude scaling. The mutant adds 16
  to the product below the rounding point. A bit model of the Booth rows and the adder tree
  shows that, for one amplitude code, at most 6 of the 42,000 multiplicands in the rotated
  replica's range give a different term, and most codes have none. The 1,230 lane-2
  quadrature terms of the exact case hit none. A case that does would need an amplitude code
  and a lane-2 replica sample whose rotated Q value is one of those few, held through the
  estimator, and has not been built.
* `rtl/correlation_reduce.sv:66`, `in_phase_carry_q[6]` inverted. This moves the in-phase sum
  by 64 before the 12-bit shift, so a sent sum changes by one in its last bit in about one sum
  in 64, and then reaches the estimate only if the sums are small. The exact case has 68
  in-phase sums. A case built for it would pick sums whose low 12 bits lie within 64 of a
  multiple of 4,096. It has not been built.
* `rtl/carry_save_adder.sv:12`, bit 42 of the lane reduction's last sum row stuck at 1. Not
  analysed.

Run B4: a second exact case for the datapath
--------------------------------------------

B4 repeats the bench, coverage and mutant checks of both levels
(`signoff run signoff/sic_beam.toml -j 2 --only lock,design,bench,coverage,mutants`, and the
same with `signoff/sic_top.toml`), with the default draw, after one change to the bench. The
`exact` run now replays a second case, `tests/cases/exact_datapath.hex`, after a core reset
at the end of the first. `model/write_exact_case.py --case datapath` writes it, and
`tb/README.rst` describes its ten packets. Each one aims at a class of tree faults rather than
at one drawn mutant:

* A 1,024-sample packet at full scale, with sums of about 2^25.5 (45,913,240 in beam 0), on
  the in-phase axis in the first half and on the quadrature axis in the second. In a bit
  model of the lane reduction, bit 42 of its sum row stayed 1 for every sum of the first case
  and for every random one we tried, and fell to 0 only for positive sums above about 2^25
  (between 34,264,554 and 41,117,465 at full scale). This packet gives such sums.
* Two packets with sums below 2^10 in all six beams, whose 12 discarded low bits are tuned to
  all ones in one half and to zero in the other (seen as 4095 and 0 for I and Q in every
  beam). Any error below bit 12 of either sign then moves a sent sum, and the phase follows.
* Seven one-beam packets, two in beam 0, whose amplitude codes have a negative first Booth
  digit and whose replica samples put the I or Q term next to a rounding step of the product.
  At codes without that digit, the fault of survivor 5 cannot act at all.

Every run passes on the unmutated RTL. The exact run takes 53,035 cycles (2.3 s) instead of
about 23,000.

.. list-table::
   :header-rows: 1

   * - Check
     - B3
     - B4
   * - Top, all mutants
     - 29 of 30
     - 29 of 30
   * - Top, control mutants
     - 20 of 20
     - 20 of 20
   * - Partition, all mutants
     - 27 of 30
     - 30 of 30
   * - Partition, control mutants
     - 16 of 20
     - 16 of 20

The top's one survivor, `rtl/joint_estimator.sv:91`, stays as B3 describes it. The three
datapath survivors of the partition are now caught by `exact`::

    5,all,caught,test=exact,"rtl/carry_save_adder.sv:14: g_lane[2].u_scale.u_quadrature_rows.u_tree.g_adder[6].u_adder.b[3] stuck at 1 ...
    15,all,caught,test=exact,"rtl/correlation_reduce.sv:66: u_correlation_reduce.in_phase_carry_q[6] inverted ...
    20,all,caught,test=exact,"rtl/carry_save_adder.sv:12: u_correlation_reduce.u_in_phase_tree.g_adder[5].u_adder.sum[42] stuck at 1 ...

The draw is the default one, so these figures alone show only the three listed mutants. For
the class, `python3 model/write_exact_case.py --case datapath --faults` counts the faults of a
bit model of the trees that change a cancel term or an estimate: every gate pin of every
carry-save adder stuck at 0, stuck at 1 or inverted, and every bit of the reduction registers.
It counts cancel passes only, so the estimate pass (code 2^14) adds nothing to the figures.
Many of these faults cannot be seen at any port (carries out of the top bit, pins that the
Booth rows hold constant), so no case reaches 100%. The figures are the least and the mean over
the instances (per beam, lane and I or Q for the multipliers, per beam and I or Q for the
reduction):

.. list-table::
   :header-rows: 1

   * - Faults detected (least, mean)
     - First case
     - Datapath case
     - Both
   * - Multiplier trees, beam 0 (10,521 each)
     - 59.4%, 62.2%
     - 73.9%, 74.2%
     - 74.1%, 74.5%
   * - Multiplier trees, all beams
     - 58.5%, 63.0%
     - 68.7%, 71.8%
     - 71.1%, 73.7%
   * - Reduction trees, beam 0 (12,474 each)
     - 55.5%, 55.6%
     - 65.8%, 66.4%
     - 73.3%, 73.6%
   * - Reduction trees, all beams
     - 51.1%, 55.0%
     - 63.8%, 65.9%
     - 70.9%, 73.7%
   * - Reduction registers, beam 0 (264 each)
     - 67.0%, 68.9%
     - 84.8%, 85.2%
     - 86.0%, 87.3%
   * - Reduction registers, all beams
     - 63.3%, 68.2%
     - 82.6%, 84.6%
     - 85.2%, 87.4%

In the same model, survivors 5, 15 and 20 are missed by the first case and detected by the
second. To see the exact run fail on a bad input outside the mutant tool, we simulated two
altered copies of `correlation_reduce.sv` (in every beam), each with the first case passing
and the second failing::

    sum row bit 42 forced to 1:
    BENCH FAIL cycle 27537: tests/cases/exact_datapath.hex packet 0: FINE_STEP (02c) reads 00002027, expected 00002004 under mask 00ffffff
    in_phase_carry_q bit 6 inverted:
    BENCH FAIL cycle 27771: tests/cases/exact_datapath.hex packet 1: BEAM_PARAM 0 (040) reads 01b7c472, expected 01b7c468 under mask ffffffff

Not done. We did not repeat the mutant check with another `--seed`, so the class figures
above rest on the bit model alone. The model leaves out the correlator's own lane trees,
which earlier draws already catch, and it does not prove that a missed fault is
undetectable. The probes and the tuning rest on the reference model's estimate, so a change
to the estimator or to the case's packets needs both cases to be written again.

Run B5: a test for the hold survivor, and proofs for the rest
-------------------------------------------------------------

B5 repeats the mutant checks of both levels (`make NUM_CORES=3 mutants-sic_beam`, 503 s, and
`make NUM_CORES=2 mutants-sic_top`, 1,164 s, each `--only lock,design,bench,coverage,mutants`)
with the default draw, after the bench cases of run B5 in `b5_bench_cases.rst`. Every run
passes on the unmutated RTL, and coverage passes at both levels (partition 100% of lines and
branches, top 99.7% and 98.9%).

.. list-table::
   :header-rows: 1

   * - Check
     - B4
     - B5
   * - Top, all mutants
     - 29 of 30
     - 29 of 30
   * - Top, control mutants
     - 20 of 20
     - 20 of 20
   * - Partition, all mutants
     - 30 of 30
     - 30 of 30
   * - Partition, control mutants
     - 16 of 20
     - 17 of 20

`rtl/pass_control.sv:499` (`move_current` inverted) is now caught::

    100,control,caught,"test=backpressure,seed=5","rtl/pass_control.sv:499: u_pass_control.move_current inverted ...
    BENCH FAIL cycle 20069: beam 4 took a sample 10 cycles after the last cancel beat of tag 68,
    which tag 75 followed back to back, while beam 3 waited 21 cycles after that of tag 33 alone

The analysis under B3 holds: the older packet loses its hold about 11 cycles early. The
interface gives no number for R, but it does fix R for every pass, so the cancel pass ends at
the same edge after its last beat whether or not another packet follows. `backpressure` now
holds a packet in beam 4 that another one follows back to back and requires that beam 4 take
its next sample no sooner after the last cancel beat than beam 3 does after a held packet
alone (21 cycles in both on the design).

The other four survivors change nothing that a port can show under the rules of Interface,
so we tried to prove that with the equivalence checker (`make mutant-proofs`, run B6 in
`b6_mutant_proofs.rst`). The patches in `tests/mutants/` are written by hand, one for each
mutant as the mutant check describes it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Patch
     - Rule that hides it
   * - `rtl/pass_control.sv:251`, `beat_read` inverted for `read_offset_q`
     - `pass_control_251_read_offset.patch`
     - the command 2 cycles ahead of the first beat (Interface, 'Beam partition')
   * - `rtl/pass_control.sv:396`, lost reset of `lane_valid_q`
     - `pass_control_396_lane_valid_reset.patch`
     - a reset of more than 2 edges
   * - `rtl/pass_control.sv:534`, lost reset of `saturated_q`
     - `pass_control_534_saturated_reset.patch`
     - a reset of more than 2 edges, outputs read only out of reset
   * - `rtl/joint_estimator.sv:91`, `sum_valid` stuck at 1 (top)
     - `joint_estimator_91_sum_valid.patch`
     - sums held by the collector while the estimator runs

The line numbers in this record are those of `rtl/pass_control.sv` at commit 99008d2, and since
lane counts 2 and 3 were added, lines 251, 396, 469, 499 and 534 are now lines 316, 500, 581, 611
and 646.

B6 found no difference, but it did not prove any of them either (see its record), so they stay
survivors, within the bars. `pass_control_499_move_current.patch` is kept for the fault run
of the bench case.


Run B9: the survivors of release 1.0
------------------------------------

The release run S9 leaves the four survivors above, now at `rtl/pass_control.sv:316`, `:500`
and `:646` (partition 94, 99 and 102) and `rtl/joint_estimator.sv:91` (top 2). Run B9 in
`b9_mutant_tests.rst` traces each one again to the ports, with shadow runs of the bench on a
scratch copy of the RTL. No input that Interface allows shows any of them, so no bench case
was added, and the figures stay those of S9 (partition 30 of 30 and 17 of 20, top 29 of 30
and 20 of 20).
