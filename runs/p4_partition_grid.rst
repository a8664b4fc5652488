P4: partition power grid pitch
==============================

The partition's grid was checked after placement with the router's static analysis, fed along
the M6 supply pins every 5 um, each SRAM at 6.7 mW (its Liberty clock power plus the 3 mW
estimate) and the cells at the slow corner's default activity, about 150 mW in all. This is an
estimate, not the sign-off figure, which uses the typical corner and the workload's activity.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - VDD drop
     - VSS drop
     - WNS
   * - 5.4 um
     - 1.68%
     - 1.57%
     - +19.8 ps
   * - 2.7 um
     - 0.98%
     - 0.91%
     - +19.8 ps

The worst drop was at the rails in the middle column; the SRAMs themselves stayed near 0.5%.
We kept 2.7 um, which meets the partition's 1% share. Later runs read 0.89% (P7).
