B5: bench cases for the untested interface rules
================================================

Five behaviours that Interface specifies had no bench case: offsets past the wrap of the
16-bit offset, a counter clear that meets an increment, a read and a write accepted on one
AXI edge, length faults in the cancel stream, and a remodulator that keeps sending an old
stream after a core reset. We added them to the top testbench, together with a case for the
eviction hold of a packet that another one follows back to back (survivor 100 of the
partition's mutant check, see `b2_mutants.rst`). `tb/README.rst` describes each case.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Result
   * - `wrap` (new)
     - Early packet at sample 65,544 (offset 8) at the head of the queue before the wrap,
       packets ending on 65,535 and crossing from 65,421 to 65,932, then a current packet at
       63,600 and a stale one at 61,400 after the wrap, and one at 67,001
     - pass, worst depth 53.6 dB over 33 packet beams
   * - `registers`
     - Write and read of WAIT_LIMIT with the read from 3 AXI cycles before to 3 after, with
       prompt and held responses
     - pass. Both were accepted on one edge in 2 of 14 trials (read offered one cycle after
       the write), and the read returned the old value
   * - `registers`
     - Clear of CNT_DESC_ERR swept over 41 cycles across a malformed descriptor
     - pass. The counter keeps an error accepted 3 cycles before the clear's write is
       accepted and drops one accepted 4 cycles before it
   * - `replica_errors`
     - Cancel stream ending on beat 30 of 64, and one missing `rep_last` on beat 64 and
       ending 6 beats later, each followed by a good packet
     - pass. CNT_REP_ERR and LAST_TAG outcome 3 for both, and CNT_DONE does not count them
   * - `core_reset`
     - Remodulator that keeps the last 26 beats of an estimate stream through a core reset
     - pass. `rep_ready` stays low until a descriptor arrives, the first packet is dropped
       with CNT_REP_ERR 1, and its cancel stream is left over
   * - `backpressure`
     - Held packet in beam 4 followed back to back by another one
     - pass. Beam 4 takes its next sample 21 cycles after the last cancel beat, as beam 3
       does after a held packet alone

No case fails on the design, so `tb/README.rst` lists no miss.

Bench time
----------

The sign-off bench (`make bench-sic_top`, which runs
`signoff run signoff/sic_top.toml --only lock,design,bench`) passes all twelve runs::

    PASS  bench        15 of 15 items passed, 121 s
    figures: bench_packet_cycles=568

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs
     - 11
     - 12
   * - Cycles simulated
     - about 340,000
     - 651,601
   * - `rtl_simulation_s`, all runs
     - 12.4 s
     - 19.5 s
   * - `wrap` alone
     -
     - 7.2 s (286,853 cycles)

The bench check's 121 s include the Verilator build, on a machine shared with other jobs. The
wrap cannot be shortened much, because the beams take at most one sample every 4 cycles and
the offset wraps only at sample 65,536.

Fault runs
----------

With mutant 100 (`tests/mutants/pass_control_499_move_current.patch`) applied to a copy of
the RTL, `backpressure` fails::

    BENCH FAIL cycle 20069: beam 4 took a sample 10 cycles after the last cancel beat of tag 68,
    which tag 75 followed back to back, while beam 3 waited 21 cycles after that of tag 33 alone

The mutant check of the partition catches the same mutant with that run (`b2_mutants.rst`,
run B5).

Two more faults were put into a throwaway copy of the RTL, each switched on by a plusarg of
that copy only, and the bench built once from it:

* A clear that loses to an increment in the same cycle (`register_file`), with
  `+test=registers`::

      BENCH FAIL cycle 21653: CNT_DESC_ERR reads 2 after a clear and one error, with the error
      accepted -3 cycles after the clear

* Unsigned window checks that ignore the wrap (`window_check`), with `+test=wrap`. The early
  packet is dropped as stale (outcome 1) and the current packet below the wrap is never
  cancelled::

      BENCH FAIL cycle 270175: LAST_TAG reads 136, expected tag 54 with outcome 0
      BENCH FAIL cycle 271849: tag 75 (offset 63600, length 256) beam 0: residual only 0.0 dB
      below the packet, 20.0 dB needed

The same copy without the plusargs passes `registers`. We made no fault run for the
write-and-read order, the cancel-stream faults or the stale stream beyond the mutant check.

Specification gaps
------------------

The cases left four outcomes open in Interface. Each is now settled there, and the bench holds
it (run B8, `b8_interface_outcomes.rst`).

* Interface, 'Registers' said that a counter that a clear and an increment meet becomes 1,
  but gave no delay from a write to its clear, so the case could not tell a lost increment
  from a later clear. 'Registers' now gives the clear of CNT_DESC_ERR in cycles from the
  write's handshake to the descriptor's, and the case checks every trial against it.
* Interface, 'Replica' did not say whether the beats discarded up to the next `rep_last`
  after a missing `rep_last` in the estimate stream also stand for the packet's cancel
  stream. 'Replica' now says that they do, as the missing-`rep_last` case of
  `replica_errors` shows.
* Once a remodulator misses the reset rule, each later packet takes the previous one's
  leftover stream. 'Replica' now says so and gives recovery by core reset, and 'Clocks and
  resets' refers to it.
* Interface did not say whether a packet whose cancel stream had the wrong length is counted
  in CNT_DONE. CNT_DONE's row in 'Registers' now says that it is not, and the bench requires
  it.
