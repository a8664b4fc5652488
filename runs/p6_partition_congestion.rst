P6: partition congestion at placement
=====================================

Global route was run on the placed partition, outside the flow, to read its congestion.

.. list-table::
   :header-rows: 1

   * - Placement density
     - SRAM pin keep-out
     - Overflow tracks
     - Die over 100%
     - WNS
   * - 0.70
     - 2.16 um
     - 128 (M3 106, M5 22)
     - 7.8%
     - +19.6 ps
   * - 0.62
     - 2.16 um
     - 55 (M3 46, M5 9)
     - 4.7%
     - +18.3 ps
   * - 0.62
     - 4.32 um
     - 45 (M3 29, M5 16)
     - 4.0%
     - +17.6 ps

M3 is blocked over the SRAMs, so the vertical traffic of the middle column squeezes past the
corners of bank 0's A SRAM at the gap to bank 1 (x 30, y 178 um). We kept the last row. The
overflow must reach zero before detailed routing; this is open.
