L4: the gated partition synthesized at three and two lanes
==========================================================

Run L3 passed the bench at three and two lanes on the RTL of release 1.1 but did not synthesize
it. L4 synthesizes the partition at every lane count on both releases, with the same synthesis
recipe and machine, so that the two columns of each lane count compare:

* release 1.1, a clean clone of commit 4cfe7dc (tag ``v1.1``): ``make synth-sic_beam LANES=3``
  and ``LANES=2`` into ``build/lanes_N``, beside run S12's four-lane build, and
  ``make modules-sic_beam LANES=3`` and ``LANES=2`` for the counts by unit;
* release 1.0, a worktree of commit 16e8f0b (tag ``v1.0``): ``make synth-sic_beam`` and
  ``make synth-sic_beam LANES=3`` and ``LANES=2``.

The counts are synthesis' own: standard cells without the eight SRAMs, registers, and the area
of the netlist with the SRAMs (5,617.9 um2 of it), with its layout estimate of the clock.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Release 1.0 (16e8f0b)
     - Release 1.1 (4cfe7dc)
   * - 4
     - 46,089 cells, 6,872 registers, 12,066.7 um2, met by 2 ps
     - 46,091 cells, 6,872 registers, 12,063.6 um2, met by 3 ps
   * - 3
     - 38,340 cells, 6,297 registers, 11,021.5 um2, met by 3 ps
     - 38,340 cells, 6,297 registers, 11,027.6 um2, met by 3 ps
   * - 2
     - 29,702 cells, 5,262 registers, 9,771.4 um2, met by 5 ps
     - 29,413 cells, 5,262 registers, 9,744.4 um2, met by 5 ps

The release 1.0 counts repeat runs L1 and L2 and the four-lane netlist of run S6. The clock gates
add two cells a bank; what else moves is synthesis' choice around them: at two lanes it made
289 fewer cells from the gated RTL, which was not traced further. Every count stays under the
lock's ceiling of 84,000 and the clock is met by the estimate at every lane count.

By unit, at three lanes on release 1.1 (``make modules-sic_beam LANES=3``, which synthesizes
each unit on its own and counts differently from the flat netlist above)::

    g_lane (cordic_rotator)                           3    11570       963
    g_correlator (correlator)                         3    10455      1560
    g_bank (window_bank)                              4     4638      1120
    g_lane (amplitude_scale)                          3     4504       480
    total standard cells                                   38340      6297

Not run: layout, coverage and mutants at three and two lanes, and equivalence of these
netlists with their RTL.
