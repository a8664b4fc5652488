S5: make signoff from a clean checkout
======================================

``make signoff`` ran on a clean clone of commit 218b832 at six threads, with an empty build
folder, and ended with exit 0 in 70.4 minutes::

    SIGNOFF PASS sic_beam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and own script passed

It rebuilt both levels from synthesis to GDS, ran the whole sign-off of the partition and then
the top, and then the own scripts: floorplan, Vt and slack checks with their fault runs, the
routed checks, equivalence of both final netlists, the scan shift through all 8 and 52 chains
with its fault runs, the four-state reset run, flat timing with its budget table and fault
runs, the clock report and the IR shares. Unlike runs S2 and S4 it was made without
``--record``, so the sign-off command compared its main figures with ``runs/signoff.csv`` and
found them within 2% at both levels.

The rebuilt layouts gave the same figures as the runs they repeat: partition +15.0 ps and top
+3.6 ps setup after the ECO stage, flat timing +4.1 ps setup at SS and +9.4 ps hold at FF
(F3), partitions within +10.2 ps of the top's mean clock arrival at SS, and IR shares within
3% together on each rail.
