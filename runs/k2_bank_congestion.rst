K2: congestion around the banks
===============================

Each bank's 128-bit words leave its two SRAMs across their pin faces into the middle column,
where the bank logic, ``word_align`` and the four lanes share the cells at 66% utilization. The
SRAMs block M1 to M4, so only M5 and M6 cross them. ``make risk-congestion`` measures how much
of each layer the routes need there.

The run global-routes the partition's final placement (``build/sic_beam/final.odb``, after the
ECO stage) in a session of its own, with the flow's routing settings: signals on M2 to M6,
clocks on M4 to M6 and no layer adjustment. The routed wires are removed first (58,203 nets)
and nothing is written back, so the figures are those of a global route of the final
placement, not a reading of the stored guides. A first route with every signal net set aside
gives the tracks that the SRAMs, the supplies and the pins block in each gcell, and the second
route's use beyond them is the nets' demand. The regions come from the eight SRAMs, found by
master and name:

* Bank b spans its SRAM A on the west and its SRAM B on the east, with the middle column between
  them, and reaches half way to the next bank north and south (6.6 um).
* The lanes' column is the middle column between the SRAM pin faces (x 17.75 to 67.36 um), over
  the height of the SRAM columns (y 12.72 to 220.32 um). It crosses every bank's window.

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              433521         64234           14.82%             0 /  0 /  0
    M3              634795        314979           49.62%             0 /  0 /  0
    M4              471879         95623           20.26%             0 /  0 /  0
    M5              598593        241965           40.42%             0 /  0 /  0
    M6              455078         48414           10.64%             0 /  0 /  0
    Total          2593866        765215           29.50%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (29.6, 177.8) (31.9, 180.1) um: 119% of what detailed routing can fill; 17.7% of the die is above 100%.

Findings
--------

* No gcell overflows on any layer, in any bank or in the lanes' column. At placement (run P6)
  the same partition had 45 tracks of overflow against the reduced capacity, mostly on M3 past
  the SRAM corners.
* The vertical layers carry the load. In the lanes' column the routes take 61.6% of the free M3
  tracks and 60.6% of M5, against 22.0% of M4, 17.8% of M2 and 13.6% of M6.
* The two north banks are the busiest, with 60.0% and 57.9% of their free M3 tracks against
  50.7% and 50.3% in banks 2 and 3.
* Single gcells reach 100% of their free M3 tracks in every region without overflow. The full
  M3 gcell of the lanes' column is still at (18.0, 109.7) um, on the pin face of bank 2's SRAM A
  at its north corner, a corner of the kind where P6 found the squeeze. M5 now also reaches
  100% in single gcells at (43.0, 19.1) and (43.0, 81.2) um, in the middle of banks 3 and 2,
  where it had at most 92%. The router's tightest area is in the middle column of bank 0, at
  (29.6, 177.8) um.
* The SRAMs, the rails and the straps block 50 to 57% of M2 in the bank windows, 36% of M3 and
  M4, and 15 to 18% of M5 and M6.

The final layout of the partition (with its spare cells, run P17) routes within one point of
the layouts of run F3 on every layer and region, so the banks still route with room and the
risk of the plan did not come about at 66%. We made no change.

Results
-------

Usage of the free tracks (%) by region and layer, on the final layout and, in parentheses, on
the layouts of run F3. M1 carries no signal route. No region has a gcell over its free tracks
on any layer.

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
   * - bank 0
     - 18.0 (18.9)
     - 60.0 (60.0)
     - 22.7 (23.5)
     - 45.2 (45.6)
     - 11.0 (11.2)
   * - bank 1
     - 18.3 (18.8)
     - 57.9 (58.1)
     - 28.0 (28.0)
     - 46.2 (46.8)
     - 16.8 (16.8)
   * - bank 2
     - 16.2 (16.5)
     - 50.7 (51.1)
     - 20.9 (21.9)
     - 44.1 (44.1)
     - 9.7 (9.8)
   * - bank 3
     - 14.5 (14.8)
     - 50.3 (50.6)
     - 16.3 (17.2)
     - 38.2 (38.3)
     - 7.7 (8.0)
   * - lanes' column
     - 17.8 (18.3)
     - 61.6 (61.9)
     - 22.0 (22.6)
     - 60.6 (61.1)
     - 13.6 (13.7)
   * - partition
     - 15.4 (15.8)
     - 51.6 (51.8)
     - 20.7 (21.3)
     - 41.7 (42.0)
     - 10.9 (11.0)

Peak gcell and blocked share on the final layout:

.. list-table::
   :header-rows: 1

   * - Region
     - Layer
     - Blocked (%)
     - Peak gcell (%)
     - Peak at (x, y um)
   * - bank 0
     - M3
     - 36.0
     - 100
     - 18.5, 174.7
   * - bank 0
     - M5
     - 17.5
     - 92
     - 17.4, 181.5
   * - bank 1
     - M3
     - 36.0
     - 100
     - 24.2, 158.2
   * - bank 1
     - M5
     - 17.5
     - 92
     - 28.2, 162.7
   * - bank 2
     - M3
     - 36.3
     - 100
     - 18.0, 109.7
   * - bank 2
     - M5
     - 17.5
     - 100
     - 43.0, 81.2
   * - bank 3
     - M3
     - 36.0
     - 100
     - 21.4, 12.3
   * - bank 3
     - M5
     - 17.5
     - 100
     - 43.0, 19.1
   * - lanes' column
     - M3
     - 7.4
     - 100
     - 18.0, 109.7
   * - lanes' column
     - M5
     - 17.3
     - 100
     - 43.0, 19.1

Every layer of every region, with free tracks, demand and overflow, is written to
``build/risks/congestion/congestion.rst`` and ``congestion.csv``.

``make risks-fault`` passed. Among its cases the congestion report stops when the SRAM A
pattern matches no SRAM (``congestion: bank 0 has two SRAMs B``).

Congestion map
--------------

``sic_beam_congestion.png`` in ``doc/images/`` (459 x 1206 pixels, 146 kB, made by
``make risk-pictures``) is the viewer's congestion map of all layers over the SRAM outlines,
north at the top. The viewer routes the final placement again for it, with its own router and
the same settings, after the signal wires are removed. That route also ends with no overflow,
but it shares the demand between the layers differently (M3 55.9%, M4 9.1% and M6 0.4% of its
resource), so the map shows where the demand lies and the table gives the figures.

Not run
-------

* The stored guides of the routed database were not compared with this route.
* Detailed routing was not repeated. The final layout's own detailed route has no violation
  (run S6).
