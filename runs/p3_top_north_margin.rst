P3: first top placement and the north margin
============================================

The top was first placed with 78 x 262.7 um partitions, at 492 x 296 um. Detailed placement
read -165 ps. The worst path was::

    u_scheduler.u_window_check.count_q[2][4] -> commit_distance_q[2][13]

The placer had put `count_q` in the 4 um north margin, the only rows above the partitions,
260 um from its loads; repair then added a 54 fF load-slew buffer and a 383 ps rebuffer chain.
The margin is there for the beam ports' buffers alone, so it now carries a soft blockage, and the
detailed stage buffers the ports itself. The same run then read -4.8 ps, and +3.4 ps with the
next RTL.
