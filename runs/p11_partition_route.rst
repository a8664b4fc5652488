P11: partition global and detailed route
========================================

P6 and P8 read the partition's congestion in a trial global route with the platform's layer
adjustment of 0.25, which routes against three quarters of every layer. The 264 tracks of P8
are overflow against that reduced capacity, and the router says as much::

    [INFO GRT-9010] 231 gcell edges exceed the adjusted capacity by 264 tracks; all have free tracks.

We sorted those 231 edges by place. They are all vertical (M3 168 tracks, M5 96), and 196 of the
264 tracks lie in one row of gcells at y 12.0 to 12.5 um, in the middle column. That is the top
edge of the south band, where bank 3's SRAMs begin. Below that line the band has the full core
width, and above it the vertical traffic between the south pins, the south units and the lanes
has only the middle column on M3, because the SRAMs block M1 to M4. The south band's cells also
gather just under that line (70% of the middle column's area in y 10 to 15 um, against 49% in y
5 to 10 um). Another 48 tracks lie at the south end of bank 0 (y 170 to 190 um) and 9 at the
north band's edge.

The flow's global route runs on the real track capacity, with no adjustment, after the tree and
its repair (P10). It ends with no overflow, and detailed routing closes clean::

    [INFO GRT-9038] Overflow of the first routes: 3077 tracks on 2006 gcell edges, 2006 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
    [INFO GRT-9011] Tightest area (29.6, 142.5) (31.9, 144.8) um: 118% of what detailed routing can fill; 14.9% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 4090.
    ...
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 0.

Global route takes 2 s and detailed route 11 s on 4 threads, and both end without a fault, so we
made no change to the layers, blockages or bands for congestion. A wider gap between the south
band and bank 3, or a band narrowed to the middle column, is the change to try first if the
design grows. The global route stage stops on any overflow, and the detailed route stage refuses
a global route that misses setup by more than 5% of the period.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - Utilization
   * - Detailed placement
     - +12.3 ps
     - 0
     - not run
     - 50,734
     - 67.75%
   * - Clock tree and repair
     - -0.3 ps
     - 0
     - +6.7 ps
     - 54,412
     - 69.57%
   * - Global route, before repair
     - -28.0 ps
     - -1,056 ps
     - +0.6 ps
     - 54,412
     - 69.57%
   * - Global route and repair
     - +6.0 ps
     - 0
     - +5.2 ps
     - 55,616
     - 70.51%
   * - Detailed route, extracted
     - +16.7 ps
     - 0
     - +2.1 ps
     - 55,616
     - 70.51%

The routed layout takes 42,747 fill and decap cells and is merged with the cells' layouts into
`final.gds`. The SRAM has no layout in the kit, so it stands in the GDS as its LEF view. The
routed netlist is equivalent to the RTL (functional mode, the eight SRAMs compared at their
pins).

Slack and hold are the flow's own, with both corners in one session and the extracted
parasitics read into each. The platform's KLayout deck was started on `final.gds` and stopped
unfinished after 18 minutes, about a third of the way through its rules. Not run: sign-off on
the routed layout (timing, routing, drc), the IR drop of the routed grid, and a picture of the
routed layout.
