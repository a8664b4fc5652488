P5: partition width from the top's aspect ratio
===============================================

With 78 um partitions the partition grew to 254.6 um and the top to 492 x 289 um, 1.70:1. Our
outline check failed it against the requirement of about 2:1. The partition's area is fixed by
the cells at 66%, so its width sets the top's shape: six partitions in a row with 4 um channels
and the 25.65 um strip. The outline script now solves for the width that makes the top 2:1 at
the synthesized area with scan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition die
     - 78.0 x 254.6 um
     - 85.104 x 233.010 um
   * - Top die
     - 492 x 289 um (1.70:1)
     - 534.6 x 267.8 um (2.00:1)
   * - Partition WNS, TNS
     - 
     - +19.6 ps, 0
   * - Top WNS, TNS
     - 
     - -8.2 ps, -28 ps

Global route on the placed partition showed 128 overflowing tracks (M3 106, M5 22), tightest in
the middle column by banks 0 and 1 (P6 follows it up). The top's worst path is inside the joint
estimator, a product and a sum in one cycle (19 cells).
