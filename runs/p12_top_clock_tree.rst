P12: top clock tree on the partition's routed views
===================================================

The top's first tree was built against the partition views that the top is placed with, which
are written from the partition's detailed placement, before its own tree. In those views the
partition's clock pin carries all 6,872 register clock pins::

    pin("clk") { ... capacitance : 614.0247; ...

The top's tree then drove each partition from one leaf buffer, and the tree builder reported a
slew of 712 ps at a register (`clknet_leaf_3_clk` into `u_beam_3`), over twice the pin's own limit of 320 ps.
The partition's clock pin only drives its root buffer once its own tree is built, so the top's
tree and every later stage now read a second set of views, written from the routed partition
with its clocks propagated. The top's placement keeps the earlier views, so that the top can be
placed while the partition is still being closed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed views
     - Routed views
   * - Worst slew at a register
     - 712 ps
     - 35.5 ps
   * - Setup, hold after the tree and repair
     - -46.4 ps, +4.3 ps
     - -65.8 ps, +4.1 ps
   * - Setup, hold after global route and repair
     - not run
     - -49.8 ps, +9.9 ps
   * - Global route overflow
     - not run
     - none
   * - Cells
     - 41,174
     - 43,998 (after global route)

With the routed views the worst paths are the top's inputs into the partitions in functional
mode: `scan_in[7] -> u_beam_0` (-49.8 ps), then `res_out_ready[2]` and `beam_in_data[88]` into
`u_beam_2` (-35 ps). The path report shows why::

                      554.0  554.0   clock network delay (propagated)
                      370.4  924.3 ^ input external delay
                            1027.6   data arrival time
                      180.2  920.9   clock network delay (propagated)
                             895.9 ^ u_beam_0/clk (sic_beam)
                       82.0  977.9   library setup time

The partition's clock pin is reached at 180 ps, and its own tree adds 213 to 310 ps (the view's
`min_clock_tree_path` and `max_clock_tree_path`), so its registers are clocked near 440 ps. The
top's registers, and with them the mean arrival that the port budgets count from, come at 554 ps.
The tree builder has balanced the top against the partitions' longest tree path rather than their
mean, and every top input into a partition loses that difference. The joint estimator's path
(`mantissa -> doppler_product`, P8) follows at -24 to -66 ps depending on the repair. The top
misses the 5% floor, so its detailed route was not run.

To settle next: the top's tree balanced to the partitions' mean latency (about 100 ps earlier for
the top's registers), then the split of the port budgets between the levels, and the estimator's
product-and-sum stage in the RTL.
