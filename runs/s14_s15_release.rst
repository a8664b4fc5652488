S14 and S15: release run of 1.2 and the function checks of its fixed bench
==========================================================================

S14 made ``make NUM_CORES=8 signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
83e554c with an empty build folder. It rebuilt release 1.1 from synthesis to GDS with the
frozen flow, the ECO on it, the hand-off views, ran the whole sign-off command with the release
bars on the partition, the release 1.1 top and the ECO top, and then every own script with its
fault run. It ended after 195 minutes (peak memory 9.5 GB), with CI10 sharing the machine for
the first 24 minutes::

   SIGNOFF PASS sic_beam: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sic_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF FAIL sic_top_eco (not signed off): 31 passed; failed: gatesim; not applicable: antenna, faults
   PASS  record       16 of 16 items passed, 0 s
   signoff: failed: signoff-sic_top_eco

Every own script and fault run passed, flat timing of the ECO top repeated run F7, and the
ECO top's record check held all its figures within 2% of the partial runs of S13. The one
failure was the workload check of run B10 on the synthesized netlist from two of its four
random starts, a check stricter than Interface (run B10 gives the cause). Commit 9dea135
corrected it.

S15 ran ``signoff run signoff/sic_top_eco.toml --only lock,design,bench,coverage,mutants,gatesim``
on commit 9dea135, with the layouts of the same flow::

   PASS  bench        15 of 15 items passed, 2830 s
   PASS  coverage     3 of 3 items passed, 2811 s
   PASS  mutants      2 of 2 items passed, 3588 s
   PASS  gatesim      24 of 24 items passed, 3949 s

So every check of the ECO top has passed on release 1.2's sources, but in two runs, and no
single run of ``make signoff --release`` on commit 9dea135 was made. Release 1.2 is therefore
not signed off by one release run.
