P14: top detailed route and the ECO stage
=========================================

The first detailed route of the top after P13 ended with 44 router violations, -38.0 ps setup
and -3.0 ps hold on extracted parasitics::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_beam_2
        bbox = (265.2960, 30.8300) - (265.3540, 30.9240) on Layer M6

All 44 lay on u_beam_2's east edge, one at each of its M6 supply straps. The top's own M5 and M6
straps in the channel ended on the partition's edge, and where a top strap met a partition strap
of the other supply the spacing failed. The partition grid now keeps the top's straps 0.3 um off
every partition.

The setup loss from global route (-3.4 ps) to detailed route (-38.0 ps) sat on scan outputs in
functional mode, where each partition's ``scan_out`` goes through the top's port buffer and three
or four hold buffers to a top pin with a 370 ps budget::

    u_beam_3/scan_out[6] (sic_beam)   414.8  626.2
    output3584/Y (BUFx4_ASAP7_75t_R)   45.8  672.0
    hold8520/Y (BUFx2_ASAP7_75t_R)     29.8  701.7
    ...
    -38.0   slack (VIOLATED)

The top's repair at global route now aims 25 ps past zero, and a new ECO stage repairs setup and
hold on the routed layout's extracted parasitics in an incremental route. Its database, DEF,
netlist and parasitics are each level's final ones, which the GDS, the partition's timing views,
flat timing and sign-off read.

.. list-table::
   :header-rows: 1

   * - Stage (commit 5afd72b)
     - WNS
     - TNS
     - Hold
     - Router violations
     - Cells
   * - Top, global route
     - +2.6 ps
     - 0
     - +7.4 ps
     - not run
     - 42,402
   * - Top, detailed route, extracted
     - -24.5 ps
     - -491 ps
     - +0.1 ps
     - 0
     - 42,402
   * - Top, ECO, extracted
     - +4.3 ps
     - 0
     - +9.4 ps
     - 0
     - 42,794
   * - Partition, detailed route, extracted
     - +16.7 ps
     - 0
     - +2.1 ps
     - 0
     - 55,616
   * - Partition, ECO, extracted
     - +16.7 ps
     - 0
     - +3.5 ps
     - 0
     - 55,867

Both stages report 0 unrouted nets. The whole flow of both levels, from synthesis to the ECO
stage, took 3 min 17 s on 8 threads. The GDS merge had drawn the partitions in the top's GDS as
empty boxes, because it resolved the relative LEF path from the DEF's folder and the LEF was not
found; every path it takes is now absolute, and the top's GDS holds the partition's layout.
