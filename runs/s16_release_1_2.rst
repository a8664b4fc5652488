S16: release run of 1.2 on its release commit
=============================================

S16 made ``make NUM_CORES=8 signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 9dea135
(tag ``v1.2``) with an empty build folder, started at 17:01 UTC. It rebuilt release 1.1 from
synthesis to GDS, the ECO of release 1.2 on it, the hand-off views, and ran the sign-off command
with the release bars on the partition, the release 1.1 top and the ECO top in turn, to be
followed by the own scripts.

::

    SIGNOFF PASS sic_beam: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sic_top: 31 passed; not applicable: frozen, antenna, faults
    /bin/bash: line 3: 20962 Killed                  signoff run signoff/$level.toml -j 8 --release

The partition passed 35.8 minutes after the start, the release 1.1 top 49.1 minutes later.
The ECO top had passed 21 of its checks (``frozen`` 11 of 11, ``equiv``, ``routing``,
``lvs``, ``sdc`` and the rest of the quick ones) when the kernel's out-of-memory killer ended
its sign-off process (7.1 GB resident) about 60 minutes into its run. The machine's 47 GB were
then shared with the release 1.3 sign-off runs of S17 and a CI run, each compiling the top
testbench (two C++ files of 44 MB) several times over. Its bench, coverage, mutants, gate-level,
activity, power, IR and DRC checks had not ended. The own scripts then started and had passed
the floorplan checks, the routed checks, both equivalence proofs and the scan shift when the
run was stopped at 19:33, since its verdict could no longer pass.

Figures
-------

Every figure that the partition and the release 1.1 top wrote equals the records of runs S10
and S11 in ``runs/signoff.csv`` to the digits kept there (setup +21.7 and +35.8 ps, hold +3.7
and +7.6 ps, power 35.15 and 222.14 mW, cell area 7,781.5 and 6,690.2 um2, 46,091 and 35,206
synthesized cells, wire length and timed endpoints), as S14 found. The ECO stage repeated run
E1 exactly::

    eco: 75 spares used, 8 of them flops
    eco: global route of 139 nets
    eco: wns 23.7 ps, tns 0 ps, cells 43936, cell area 6733.7 um2, utilization 88.86%
    eco: hold wns 9.9 ps, tns 0 ps

No figure of the ECO top's sign-off was written, so none can be set against S13 and S14.

Release 1.2 therefore still has no single passing release run. Every check of its ECO top
passed in runs S13 and S15, and its partition and release 1.1 top passed again here. The
cause of this failure is the machine's memory, not the design, and a run alone on the machine,
as S14 was, is what remains.
