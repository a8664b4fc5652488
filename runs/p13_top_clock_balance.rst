P13: the top's registers balanced to the partitions' registers
===============================================================

P12 left the top at -49.8 ps after global route, with the partitions' registers clocked well
before the top's. The tree builder balances a sink with an insertion delay by the longest path
that the sink's timing view gives (``max_clock_tree_path``, 310 ps at SS), while the partition's
registers sit near the mean of its tree. We measured both means at the slow corner on commit
0a0ce1f's databases::

    top mean slow 465.2             (the top's registers)
    u_beam_0/clk (clk ^) r 155.9:177.6
    beam mean slow 244.0            (the routed partition, from its own clock pin)

so a partition's registers were clocked about 60 ps before the top's, and every top input into a
partition lost that time.

The partition's views session now writes the mean clock arrival of its registers from the clock
pin (229.9 ps at SS; the 14 ps less than above is the port driver that the views leave out).
After the tree, the top's clock stage puts buffers (BUFx2, about 28 ps each) in front of each
partition's clock pin until that pin's arrival plus the partition's mean is within half a buffer
of the top's mean::

    cts: u_beam_0/clk 2 delay buffers, pin 145.6 -> 201.5 ps, registers 431.4 ps against the top's 431.4 ps
    cts: u_beam_3/clk 3 delay buffers, pin 136.8 -> 214.4 ps, registers 444.3 ps against the top's 431.4 ps

The first detailed route of the top then stopped with no access to the 1,284 partition pins
(``DRT-0073``). The partition pitch of 89.104 um is 1,856.33 M5 tracks, so the partitions' M5
pins missed the top's tracks. The pitch and each partition's x are now whole M5 pitches: a
pitch of 89.088 um, a channel of 3.984 um and a die of 534.544 by 267.840 um (2.00:1). The
floorplan check holds each partition to the track grid.

.. list-table::
   :header-rows: 1

   * - Top, global route and repair
     - WNS
     - TNS
     - Hold
     - Overflow
   * - P12, tree balanced by the view's longest path
     - -49.8 ps
     - -1,116 ps
     - +9.9 ps
     - none
   * - P13, partition clock pins delayed to the top's mean (commit 1253573)
     - -3.4 ps
     - -3 ps
     - +7.7 ps
     - none

The worst paths after the change are inside the joint estimator (sums from
``correlation_collect`` into ``total_i`` and the mantissa products), at -44 to -23 ps after the
tree, which repair at global route closed. The estimator's RTL was therefore left as it is.
A second synthesis of the top at the higher effort setting gave a netlist identical to the first
one, so that setting was not kept.
