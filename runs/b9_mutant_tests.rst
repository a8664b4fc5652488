B9: the four survivors of release 1.0
=====================================

The mutant check of run S9 leaves three control mutants of the partition and one mutant of the
top uncaught. We traced each one from the mutated register to the ports, looking for an input
that Interface allows and under which a port of `sic_top` changes. We found none, so no bench
case was added and all four stay survivors. None of this is a proof. To test the reasoning
on the bench's own traffic, we simulated a scratch copy of the RTL in which a shadow register
models each mutant next to the design, with an assertion that the mutant's value never
reaches a register that the ports can see (see Shadow runs below).

.. list-table::
   :header-rows: 1

   * - Survivor (S9)
     - Mutant
     - Outcome
   * - partition 94
     - `rtl/pass_control.sv:316`, `beat_read` inverted as the load enable of `read_offset_q`
     - survives. The scheduler leads every first beat by 2 cycles
   * - partition 99
     - `rtl/pass_control.sv:500`, lost reset of `lane_valid_q`
     - survives. The stray value lasts one cycle inside the reset
   * - partition 102
     - `rtl/pass_control.sv:646`, lost reset of `saturated_q`
     - survives. The return stage is still in reset when the stray pulse reaches it
   * - top 2
     - `rtl/joint_estimator.sv:91`, `sum_valid` stuck at 1
     - survives. The extra loads rewrite the value that is already there

Survivor 94, `read_offset_q`
----------------------------

`read_offset_q` keeps the packet offset mod 4 for every beat after a pass's first one, and
for the extra word of a misaligned pass. The design loads it on each beat at the read stage.
The mutant loads it on every other cycle, from the command register while the first-beat tag
is set and from itself otherwise. The first-beat tag is set from the cycle after the command
is registered until the first beat is accepted, so with a gap of at least one cycle between
the two the mutant loads the new offset before the first beat reaches the read stage, and
the beats and the extra word read the same value as in the design. During a pass the tag is
clear on gap cycles, so the mutant holds its value through stalls.

The gap can be zero only if a beat reaches the partition on the cycle right after its
command, against the 2-cycle lead of Interface, 'Beam partition'. In `sic_top` that cannot
happen for any input at the top's ports. The command and the beats leave the scheduler on
the same register stage and pass the same stages up to the partition, and the scheduler
asserts that a beat never comes in its command's cycle or the one after. A 2,048-sample pass
wraps the beat counter to zero, which sets the tag after the pass as well, but the mutant then
only loads the shared offset bus early and loads the right offset again before the next
first beat. The survivor could be caught only by a partition testbench that breaks the
lead, with an expected outcome that Interface does not give.

Survivor 99, reset of `lane_valid_q`
------------------------------------

`lane_valid_q` takes the estimate beat flag of the data stage, which is itself reset. With the
lost reset the mutant's `lane_valid_q` can be 1 only in the cycle after the partition's first
reset edge, when an estimate beat was in flight. That cycle is inside the reset, so
`product_valid_q` and `busy_q`, which follow it, are still cleared. The one other use is the
load enable of the correlator's product register, which then takes one extra value. The
accumulator reads that register only one cycle after a load with `lane_valid_q` set out of
reset, so the extra value is always overwritten before it is used.

Survivor 102, reset of `saturated_q`
------------------------------------

`saturated_q` is the partition's `stat_saturated` output and takes the OR of the banks'
saturation flags, which are reset. The mutant can send a stray pulse only in the cycle after
the partition's first reset edge. The partition registers its reset, so that edge comes
one cycle after the top's core reset starts, and the return stage that carries
`stat_saturated` to the register file is reset by the core reset itself. The pulse is then
dropped unless the core reset lasts less than 3 cycles, while Interface, 'Clocks and resets'
asks for 16 cycles at the pin. A bench that pulses `rst_n` for a single cycle would break
that rule, and Interface gives no outcome to check against.

Survivor 2, `sum_valid` of the estimator
----------------------------------------

`sum_valid` enables the load of each beam's normalization shift on the summing steps (0 to 4
and 6, beams 0 to 5). Stuck at 1, it also loads on step 5 and on every step from 7 to the
last, with the beam select resting on beam 5 at step 5 and on beam 0 from step 7. The step 5
load is replaced by the design's own load of beam 5 on step 6. The later loads write beam
0's shift again, from beam 0's sums, and differ only if those sums change while the estimator
runs. The collector changes a beam's sums only when that beam sends a correlation result.
The scheduler starts the estimator once every masked beam has sent both sums and stays in its
estimate state until the estimator is done, issuing no command, and unmasked beams run no
pass. So no result arrives while the estimator runs, for any input at the ports.

Shadow runs
-----------

The scratch copy adds, beside the design's registers:

* in `pass_control`, the mutant's `read_offset_q`, compared with the design's on every cycle
  that reads it (a beat after the first, or the extra word), and the mutants' `lane_valid_q`
  and `saturated_q`, with an assertion that `lane_valid_q` differs only in reset;
* in `sic_top`, an error when a partition's mutant `saturated_q` differs while the return
  stage is out of reset;
* in `joint_estimator`, the mutant's six normalization shifts, compared with the design's on
  every busy cycle from step 8 on, where the amplitudes read them.

The copy was built with Verilator at four lanes, as the sign-off bench builds it, and ran
the twelve runs of the bench. Every run ends with BENCH PASS and no shadow assertion fails.
The copy is scratch work and is not committed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Seen on the bench (all twelve runs)
     - Reaches a register that a port sees
   * - 94
     - 106,325 reads of `read_offset_q` (30,600 in `workload`, 29,262 in `offsets`)
     - never, the mutant value equals the design's on every read
   * - 99
     - mutant `lane_valid_q` differs on 12 cycles in `core_reset` and 5 in `resets`
     - never, every difference is inside the partition's reset
   * - 102
     - mutant `saturated_q` differs on 7 cycles in `resets`
     - never, the return stage is in reset on each of them
   * - 2
     - 2,898 extra loads of a normalization shift
     - never, the six shifts equal the design's on all 2,622 checked cycles

To see that the shadow checks can fail, we ran each of three once with a plusarg that breaks
it, the first in the same copy and the other two in a second copy, which passes `core_reset`
without them. Each run fails as it should::

    +test=workload +shadow_fault (bit 0 of the mutant read_offset_q flipped)
    [11164000] %Error: pass_control.sv:681: Assertion failed in sic_top_tb.dut.u_beam_0.u_pass_control.shadow_94: SHADOW 94: read_offset_q 2, mutant 3
    +test=workload +shadow_fault_102 (mutant saturated_q flipped)
    [17000] %Error: sic_top.sv:619: Assertion failed in sic_top_tb.dut: SHADOW 102: stat_saturated differs while the return stage is out of reset
    +test=workload +shadow_fault_2 (one mutant shift flipped on step 9)
    [11368000] %Error: joint_estimator.sv:551: Assertion failed in sic_top_tb.dut.u_joint_estimator.g_shadow[0].shadow_2: SHADOW 2: beam 0 total shift 11, mutant 10

A fourth run shows where the argument for survivor 99 rests. With every core reset cut to one
cycle inside the second copy (`+short_reset`, against Interface, 'Clocks and resets'), the
mutant's `lane_valid_q` leaves the reset in `core_reset`. The bench, which still holds `rst_n`
low, also reports `desc_ready` high while the core is in reset::

    [1912000] %Error: pass_control.sv:688: Assertion failed in sic_top_tb.dut.u_beam_0.u_pass_control.shadow_99: SHADOW 99: lane_valid_q differs out of reset

Mutant figures
--------------

No bench case was added, so the figures are those of S9 and the bench time is unchanged
(28.2 s at the partition and 16.7 s at the top in S9).

.. list-table::
   :header-rows: 1

   * - Check
     - S9
     - B9
   * - Partition, all mutants
     - 30 of 30
     - 30 of 30 (not rerun)
   * - Partition, control mutants
     - 17 of 20
     - 17 of 20 (not rerun)
   * - Top, all mutants
     - 29 of 30
     - 29 of 30 (not rerun)
   * - Top, control mutants
     - 20 of 20
     - 20 of 20 (not rerun)

Not done
--------

* No survivor was killed and none was proved. The shadow runs cover only the bench's own
  traffic, at four lanes.
* The mutant check was not repeated, because neither the bench nor the RTL changed.
* A partition testbench that breaks the command lead or the reset length could show survivors
  94, 99 and 102, but Interface gives no expected outcome for those inputs, so none was written.
