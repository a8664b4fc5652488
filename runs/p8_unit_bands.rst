P8: unit bands in the partition
===============================

Left free, the placer had put `beam_ingest` at y 140 of 233 um, in the middle of the SRAM
stack beside its 128-bit buses to all four banks, the correlators in the gap between banks 0
and 1 and the rotators in the south. The plan puts `beam_ingest` under the north pins and
`replica_input`, `phase_ramp` and `pass_control` under the south pins. Regions on the flops of
those units (584 north, 582 south) now hold them there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Free placement
     - Plan's bands
   * - Partition WNS
     - +17.6 ps
     - +12.3 ps
   * - Global route overflow
     - 45 tracks
     - 264 tracks
   * - Die over 100%
     - 4.0%
     - 7.7%

We kept the bands, which the plan asks for, and the congestion they bring is open for the
routing work. The partition's worst paths are now bank 2's SRAM read into `saturated_q`
(+12.3 ps) and `win_count` from the north band to its south pin (+16.4 ps). With the new
partition views the top reads -25.0 ps and -202 ps TNS, on
`u_joint_estimator.mantissa[0][0][2] -> doppler_product[0][0][19]`, 22 cells of logic and no
long wire. That path is for the RTL: a product and a sum in one cycle.
