B1: testbench against the first full RTL
========================================

The first sign-off bench run of the whole design failed two of ten runs::

    fail run/test=workload: BENCH FAIL cycle 20747: beam 0 took 1205 samples in the 5674
         cycles of the passes, 1418 at one every 4 cycles
    fail run/test=backpressure,seed=5: BENCH FAIL cycle 20143: beam 2 did not catch up a
         backlog of 94 samples in 952 cycles

Two causes were found in `beam_ingest`. Every input sample had waited while an evicted word
sat in the residual buffer, so input lost a cycle in four at the fastest rate; now only the
sample that completes a word waits. The residual spacing had been counted from the offer, so
after a stall residuals left 2 to 3 cycles apart; counted from the handshake it was then one
cycle too long, which slowed both directions to one sample in five. With both fixed, all ten
runs pass and the workload prints `FIGURE packet_cycles 568` (limit 576).

The random-start run also stopped at time 0 on the design's own assertions, whose reset is
itself random until the synchronizers have been clocked. The bench now holds assertions off
until the first reset has passed.
