L3: the gated RTL at three and two lanes
========================================

The testbench of release 1.0, unchanged, on the RTL of release 1.1 (commit 5b12bd8 and later,
run on 1f73e84's tree) at the other lane counts: ``make bench-sic_top LANES=3`` and
``LANES=2`` at four threads, each in its own build folder, every run of the design's bench
list. All passed::

    FIGURE packet_cycles 742
    bench sic_top at 3 lanes passed
    FIGURE packet_cycles 1082
    bench sic_top at 2 lanes passed

The figures equal those of runs L2 and L1 on the release 1.0 RTL, against the limits of 746
and 1,088 cycles. The four-lane bench passed in runs S10 and S11 (568 cycles).

Not run here: synthesis of the gated RTL at three and two lanes (made later, run L4), and
their coverage and mutants.
