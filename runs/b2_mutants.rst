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

Survivors that remain in CI1. Each is a weakness of the bench that needs a test; why each
survives has not been analysed yet.

* `rtl/carry_save_adder.sv:14` and `:12`, in the amplitude scaling's and the lane reduction's
  adder trees, and `rtl/correlation_reduce.sv:66`, a carry register of the lane reduction.
* `rtl/pass_control.sv:396` and `:534`: lost resets of `lane_valid_q` and `saturated_q`.
* `rtl/pass_control.sv:251` and `:499`: `beat_read` and `move_current` inverted.
* `rtl/pass_control.sv:469`: `release_previous` stuck at 1 (top).
* `rtl/joint_estimator.sv:91`: `sum_valid` stuck at 1 (top).
