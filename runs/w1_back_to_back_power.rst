W1: power under sustained back-to-back traffic
==============================================

Run W1 is ``make NUM_CORES=3 power-back-to-back`` on commit fc83220, at three threads, with
the release 1.3 layouts that ``make route routed-views`` had just rebuilt in the main checkout
at commit 758f8e7. The top testbench ran with the six partitions as their routed netlist
(zero-delay cell models written from the Liberty), and the top as RTL. The ``back_to_back``
run wrote one activity file from the start of its sustained window and one from its end, and
the window is the difference of the two. Every partition cell took its own activity. The top's
registers, clock gates and partition pins took theirs by name, and the timer propagated the
rest. One timing session a level then read the final netlist and parasitics with the typical
libraries and reported each activity file. The workload run was measured the same way over its
whole run, as sign-off measures it.

The window holds the fourteen packet periods from the first estimate beat of packet 1 to that
of packet 15, 1,024 samples each on all six beams::

    sustained window 14209.110 to 20089.890 ns: 14 packets, 567.64 cycles each, 2.3784 million packets a second against the limit of 2.3439 million (576 cycles)
    power activity: sic_beam u_beam_0 window 14209.110 to 20089.890 ns, 7947 cycles, 6918 of 6918 registers, 84 clock gates, 8 SRAMs clocked on 35.49% of the edges
    power activity: sic_top top window 14209.110 to 20089.890 ns, 7947 cycles, 8063 of 8063 registers, 34 clock gates, 0 SRAMs clocked on 0.00% of the edges, 157 register bits of the RTL alone
    power: sic_beam 43.869 mW over 14209.110 to 20089.890 ns, 58414 pins and ports annotated, build/power/back_to_back/sic_beam_u_beam_0.power

The bench was built before the run by the target's own commands in two steps, the conversion at
one thread (15.9 minutes, 631 MB of C++) and the compile at three (8.3 minutes), while the
sign-off bench of the merge held the other two threads, and W1 found it current. The three
simulations ran side by side in 5.0 (window end), 9.3 (workload) and 11.0 minutes (window
start), and all three ended with BENCH PASS. The activity took under 30 s a level and each
timing session under 15 s, 13.3 minutes for the whole target. ``make
power-back-to-back-fault`` passed in 59 s::

    FAIL  power activity: no activity for SRAM pin g_bank[0].u_bank.u_sram_a.u_macro/clk
    FAIL  power activity: the window from 14209.110 to 14209.110 ns has no length
    FAIL  power table: build/power/fault/table/back_to_back/sic_beam_u_beam_2.power has no clock line
    PASS  the power run fails on missing SRAM clocks and a window of no length, the table on a missing figure

Results
-------

Total is the Liberty power plus the 3 mW that sign-off adds to each SRAM (24 mW a partition).
The six partitions lie within 0.16 mW of each other, so the table gives their range.

.. list-table:: Power at TT in mW (run W1)
   :header-rows: 1

   * - Level
     - Internal
     - Switching
     - Leakage
     - SRAM adder
     - Total
     - SRAMs
     - Clock
     - Target
   * - Partition, sustained window
     - 27.52 to 27.61
     - 15.26 to 15.34
     - 1.06
     - 24.00
     - 67.85 to 68.01
     - 35.77 (53%)
     - 4.30 (6%)
     - 48, over
   * - Top's own cells, sustained window
     - 10.96
     - 5.82
     - 0.03
     -
     - 16.81
     -
     - 4.34 (26%)
     -
   * - Top with its six partitions, sustained window
     - 176.39
     - 97.69
     - 6.40
     - 144.00
     - 424.48
     - 214.63 (51%)
     - 30.14 (7%)
     - 300, over
   * - Partition, workload
     - 6.82 to 6.86
     - 3.36 to 3.39
     - 1.07
     - 24.00
     - 35.25 to 35.31
     - 27.43 (78%)
     - 1.95 (6%)
     - 48, within
   * - Top's own cells, workload
     - 9.18
     - 3.49
     - 0.03
     -
     - 12.70
     -
     - 4.28 (34%)
     -
   * - Top with its six partitions, workload
     - 50.21
     - 23.72
     - 6.42
     - 144.00
     - 224.34
     - 164.56 (73%)
     - 16.00 (7%)
     - 300, within

Under sustained traffic every partition is about 20 mW over its 48 mW target and the top 124 mW
over its 300 mW target. Without the added 3 mW an SRAM the partition's Liberty power is 43.8 to
44.0 mW and the top's 280.5 mW, both within, so the verdict rests on that estimate.

Against the workload the partition rises by 32.6 mW. The SRAMs' Liberty power goes from 3.43 to
11.77 mW, because their gates open on 35.5% of the edges against 7.9% (2,816 to 2,824 pulses in
7,947 cycles, each equal to its enabled edges within one). The cells go from 7.8 to 32.1 mW
(combinational 2.79 to 15.56, sequential 3.08 to 12.23, clock 1.95 to 4.30 mW), because the
lanes, with 77% of the cells, are busy through most of the window, where the workload keeps a
beam in a packet's mask on 16.5% of its edges. Plan, 'Power' expected about 44 mW from the
SRAMs' duty alone at L = 2,048, with the lanes able to add more.

Cross-check with sign-off
-------------------------

.. list-table:: Workload power at TT in mW
   :header-rows: 1

   * - Figure
     - Sign-off, release 1.1
     - W1, release 1.3
     - Difference
   * - Partition
     - 35.15 (S10)
     - 35.25 to 35.31
     - +0.3% to +0.5%
   * - SRAMs of the partition, with the 3 mW each
     - 27.43 (S10)
     - 27.43
     - 0
   * - Top's own cells
     - 11.26 (S11)
     - 12.70
     - +1.44 (+13%)
   * - Top with its six partitions
     - 222.14 (S11)
     - 224.34
     - +1.0%

The workload run gave 34,498 cycles and SRAM gate duties of 7.92% to 7.96%, as run D1 did. The
partitions agree with sign-off. The top's own cells read 1.44 mW more. Two causes are mixed in
that figure and were not separated: the top was synthesized again for release 1.3 (run G2), and
here its combinational cells take the activity that the timer propagates from the registers,
where sign-off simulated the top's netlist. The annotated activity of a top clock gate does
reach the clock buffers behind it (seen on the descriptor queue's gates).

Not checked
-----------

* The 3 mW an SRAM is the specification's estimate at full access. It decides the verdict and
  was not measured.
* One seed of ``back_to_back``, at TT only. The decap, filler and tap cells have no Liberty and
  count for nothing, and glitches are not counted, as in sign-off.
* The bench's clock rounds to 0.740 ns (the half period at 1 ps), so the window is 7,947 cycles
  in 5,880.8 ns. The figures are per cycle at the constraints' 0.7407 ns.
* Each activity file counts a bit that is high when it opens as one transition, so the window
  may be off by one transition a bit.
* Static IR drop under this traffic was not run. The grids are sized for 6.7 mW an SRAM, and
  the SRAMs draw 4.5 mW each in the window.
