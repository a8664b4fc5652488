B8: interface outcomes settled from the bench
=============================================

Run B5 left four outcomes open in Interface, and run B7 found two wording points in its pass
timing table. We settled each from what the bench sees at the ports in runs B5 and B7 and in
the runs below, wrote it into Interface, and made the bench hold it.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Interface section
     - Bench
   * - A clear of CNT_DESC_ERR counts a malformed descriptor accepted 3 `clk` cycles before
       the write or later, and drops one accepted 4 or more cycles before
     - 'Registers'
     - `registers` checks every trial of the clear sweep against the boundary
       (`CLEAR_KEEPS_FROM`), where it took any monotonic sweep before
   * - A packet whose cancel stream had the wrong length is not counted in CNT_DONE
     - 'Registers', CNT_DONE
     - every run that checks counters requires CNT_DONE to equal the done packets, where it
       also took them plus the cancel stream faults before
   * - After a missing `rep_last` in the estimate stream, the beats discarded up to the next
       `rep_last` stand for the cancel stream
     - 'Replica'
     - unchanged. The good packet after the fault in `replica_errors` must get its own streams
   * - After an old stream that breaks the reset rule, each later packet takes the previous
       one's leftover stream, and recovery is by core reset
     - 'Replica', referred to from 'Clocks and resets'
     - unchanged. `core_reset` resets again after the stale stream and then cancels packets
   * - Four-lane estimate stream, L/4 cycles at most, plus 1 when misaligned
     - 'Scheduling', pass timing
     - unchanged, the bench already held it as a bound

The plan gives no figure for the gap before a misaligned packet that follows an aligned one,
so the last row of the pass timing table stays a minimum. Run B7 measured 5 cycles at four
lanes and 6 at two and three.

The figures below are from commit f61df6e on branch `interface-outcomes`. The RTL is that of
main at 1a57871.

Bench
-----

`signoff run signoff/sic_top.toml -j 4 --only bench --out build/so_bench` at four lanes::

    PASS  bench        15 of 15 items passed, 94 s
    figures: bench_packet_cycles=568

The `registers` and `replica_errors` logs print::

    CNT_DESC_ERR holds an error accepted -3 cycles after the clear's write, not one accepted -4 cycles after
    CNT_DONE 10 with 10 done packets and 4 whose cancel stream had the wrong length

.. list-table::
   :header-rows: 1

   * - Figure
     - B7 (5d12296)
     - B8 (f61df6e)
   * - `rtl_simulation_s`, all runs
     - 15.4 s
     - 15.8 s
   * - `wrap`
     - 6.2 s
     - 6.5 s
   * - `registers`, `replica_errors`
     -
     - 0.60 s, 0.80 s

The checks add no simulated cycles, so the change in time is the load of the machine.

At three lanes `make NUM_CORES=4 bench-sic_top LANES=3 BENCH_RUNS="+test=registers +seed=7"`
passed with the same boundary of -3 cycles, and the binary that it built in
`build/lanes_3/bench/sic_top` also passed `+test=replica_errors +seed=6` (CNT_DONE 10 with 4
cancel stream faults) and `+test=core_reset +seed=8`.

Fault runs
----------

We planted two faults in a copy of the RTL in `build/fault/rtl`, each switched on by a plusarg
of that copy only, and built the bench from it at four lanes with the simulator of the
sign-off bench. The same binary without a plusarg passes both runs.

* `+fault=late_clear` delays every counter clear by one cycle (`register_file`). The old
  sweep check passed such a clear, because the count still rises once across the sweep.
  `+test=registers +seed=7`::

      BENCH FAIL cycle 21653: CNT_DESC_ERR reads 0 after a clear and one error, with the error accepted -3 cycles after the clear, expected 1

* `+fault=done_on_cancel_error` counts a length error found in the cancel pass in CNT_DONE
  (`scheduler`), which the old check took as 10 + 4. `+test=replica_errors +seed=6`::

      BENCH FAIL cycle 33739: CNT_DONE (010) reads 14, expected 10 with 4 cancel streams of the wrong length not counted

Not run
-------

* The other runs at three lanes, every run at two lanes, and the fault runs at fewer than four
  lanes.
* The clear timing of the other counters, which Interface leaves open.
* A second packet after a stale stream and before the next core reset, and an old stream
  longer than the first packet's. The bench keeps the old stream shorter.
* Coverage, mutants and the netlist runs of the bench.
