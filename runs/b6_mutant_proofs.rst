B6: equivalence runs for the mutant survivors
=============================================

Four mutant survivors change nothing that a port can show while the inputs keep the rules
of Interface (`b2_mutants.rst`, runs B3 and B5). We tried to prove each of them equal to the
design with the equivalence checker, under a harness that applies those rules, and none of
the runs reached a proof.

`make mutant-proof-NAME` applies `tests/mutants/NAME.patch` to a copy of the RTL, writes the
reference netlist of the unchanged RTL and a synthesis of the copy, both under a harness, and
proves the two equal after a reset (`tools/mutant_equivalence.sh`). The registers may differ,
and only the outputs are compared.
A patch is named by its mutant's line at commit 99008d2, and since lane counts 2 and 3 were
added, lines 100, 251, 396 and 534 of `rtl/pass_control.sv` are now lines 106, 316, 500 and 646.

* `tests/mutants/beam_proof_harness.sv` wraps `sic_beam`. Each reset lasts at least 3 edges,
  a command comes only between passes, its fields are held from the command to the last beat,
  the first beat comes 2 or more cycles after the command, a pass has exactly L/4 beats and L
  is legal. The outputs are read as 0 while the partition is in reset, because the top's
  scheduler, estimator and register file are in reset with it. Everything else is free.
* `tests/mutants/estimator_proof_harness.sv` wraps `joint_estimator` and holds its sums from
  its start until `done`, as the collector does in the top. Everything else is free.

Runs
----

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Result
   * - `pass_control_534_saturated_reset`
     - registers merged by synthesis, 1,800 s budget
     - no answer (exit 2) after 1,223 s of search. No difference found, and no relation
       between the registers
   * - `pass_control_534_saturated_reset`
     - registers kept by name, synthesis stages as hints
     - no answer (exit 2) after 1,186 s. The checker names `saturated_q` as the point that
       breaks the relation
   * - `joint_estimator_91_sum_valid`
     - registers merged by synthesis, 1,800 s budget
     - no answer (exit 2) after 1,660 s. The checker adds that the reset leaves registers
       unset, so the claim may hold with unset registers chosen after the reset
   * - `joint_estimator_91_sum_valid`
     - registers kept by name, stages as hints, unset registers chosen after the reset,
       900 s budget at 3 threads (`PROOF_UNSET_REGISTERS=chosen_after_reset`)
     - no answer (exit 2) after 820 s of search. The checker names `sum_valid` as the point
       that breaks the relation
   * - `pass_control_100_cancel_command` (fault run, `make mutant-proof-fault`)
     - registers kept by name
     - difference found (exit 1) in 36 s, as required. The bench catches this mutant in
       `axi_reset`
   * - `pass_control_251_read_offset`, `pass_control_396_lane_valid_reset`
     - not run
     - not run, for lack of time after the runs above

`tools/log_excerpts.rst` gives the checker's lines.

Diagnosis
---------

Each run took the whole budget: about 22 minutes for each partition run at one thread, 30
minutes for the first estimator run and 14 minutes for the third. In every run the bounded
search found no input sequence that parts the two designs, which is evidence but not a proof.

The lost reset of `saturated_q` leaves the mutant's register different from the design's
for one edge after each reset starts, while the outputs are masked. The checker looks for a
relation between the two designs' registers that holds on every edge, and with free mid-run
resets no plain equality holds for that register. The estimator's `sum_valid` register
likewise differs from the design's on most steps, and its loads rewrite a value that is
already there only because the sums are held. A proof of these mutants then needs either
a relation that the checker is told (its hints take such files, which we have not written)
or a harness that allows the reset only at the start. The second does not cover a reset in
mid-traffic unless the checker starts both designs from independent states, which its job
keys do not say.

Not done
--------

* No survivor was proved. All four stay survivors, within the bars (partition 17 of 20 control
  mutants, top 29 of 30).
* The proofs of `pass_control_251_read_offset` and `pass_control_396_lane_valid_reset` were not
  run.
* The harnesses encode our reading of Interface, 'Beam partition' and 'Clocks and resets'. They
  have not been checked against the top's own behaviour other than by the bench.
