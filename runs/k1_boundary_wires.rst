K1: boundary wires of the six partition instances
=================================================

The six partitions sit at different distances from the west end of the strip, where the
replica and the descriptors enter, and from the joint estimator in the middle of the strip. Each
boundary path runs between a partition register and the top's per-partition stage, and one set
of port budgets must fit the worst of the six. ``make risk-wires`` measures what each instance
sees on the replica broadcast (``rep_*``), the pass command (``cmd_*``) and the returns of the
sums (``corr_*``) and window pointers (``win_*``).

The run reads the flat timing results of the final layouts (run F5 in ``build/flat/slow`` and
``build/flat/fast``: +4.7 ps setup at SS and +8.1 ps hold at FF) and the top's ``final.odb``.
For each instance and group it takes the worst flat setup and hold slack at SS and FF, and
traces every port through the top's buffers and inverters to its stage register. The wire is
the routed length from the driver to the next cell of the path, so a branch to another load is
not counted. Pin to stage is the distance between the partition pin and the stage register's
pin. The next hop is the wire that feeds an input stage, or that leaves an output stage for the
estimator's side.

::

    wires: 1386 partition ports traced in 6 instances, written to build/risks/wires.csv
    risk wires: ``rep_*``: setup at SS is worst in u_beam_5 (193.4 ps, ``rep_data[41]``, 55.13 um with 2 repeaters), hold at FF in u_beam_0 (54.5 ps).
    risk wires: ``corr_*``: setup at SS is worst in u_beam_3 (217.0 ps, ``corr_data[43]``, 41.80 um with 0 repeaters), hold at FF in u_beam_4 (70.9 ps).

Stage bands
-----------

On the layouts of run F3 the placer pulled each partition's stage towards the register on its
other side, which for the outer partitions lies in the middle of the strip. The stage of
``u_beam_0``'s sums sat up to 286 um from its pins and that of ``u_beam_5``'s command up to
287 um, and ``corr_*`` out of ``u_beam_0`` had only +29.1 ps of setup at SS. Since run P16 each
``g_partition[p].u_stage`` is a placement group held in a band 8.64 um high under partition p
(``flow/sic_top_macros.tcl``). Every stage register now lies within 66 um of its pin, and 96%
of them within 50 um. The setup slack at SS of every group and instance lies between +193 and
+270 ps.

The spread across the instances has moved into the top's own register-to-register hops, which
have a whole cycle. The broadcast's hop from the strip's replica register to the stage runs from
3 um (``u_beam_0``) to 500 um (``u_beam_5``, 5 repeaters), and the hop from the sums' stage of
``u_beam_0`` to the estimator side up to 450 um. The latency is the same in every instance,
since each path keeps its number of registers.

Worst context
-------------

The worst context of these four groups is now the replica broadcast into ``u_beam_5``, the
partition furthest from the west entry: +193.4 ps of setup at SS on ``rep_data[41]``, and
301.2 ps used outside the partition against its 350 ps budget. The command into ``u_beam_4``
uses the most of its own budget (307.3 of 420 ps). The least hold at FF is +54.5 ps
(``rep_*`` into ``u_beam_0``). The boundary as a whole is still limited by the north ports
(``beam_in_*`` and ``res_out_*``), which do not pass through the strip and stand in
``signoff/pending`` (run P16). We made no change.

Results
-------

Longest pin-to-stage distance over every port of the group (um), on the layouts of run F3 and
on the final layouts:

.. list-table::
   :header-rows: 1

   * - Group
     - Layouts
     - u_beam_0
     - u_beam_1
     - u_beam_2
     - u_beam_3
     - u_beam_4
     - u_beam_5
   * - ``rep_*`` in
     - F3
     - 62
     - 10
     - 9
     - 8
     - 13
     - 102
   * - ``rep_*`` in
     - final
     - 32
     - 18
     - 19
     - 20
     - 10
     - 66
   * - ``cmd_*`` in
     - F3
     - 122
     - 30
     - 30
     - 101
     - 204
     - 287
   * - ``cmd_*`` in
     - final
     - 55
     - 27
     - 26
     - 46
     - 51
     - 58
   * - ``corr_*`` out
     - F3
     - 286
     - 201
     - 112
     - 39
     - 78
     - 171
   * - ``corr_*`` out
     - final
     - 48
     - 48
     - 47
     - 50
     - 32
     - 57
   * - ``win_*`` out
     - F3
     - 108
     - 17
     - 36
     - 125
     - 213
     - 212
   * - ``win_*`` out
     - final
     - 44
     - 27
     - 57
     - 51
     - 48
     - 52

Flat slack (ps) of each group in each instance (run F5), with the trace of the port that has
the least setup slack at SS. Setup at SS on the layouts of run F3 is given for comparison, and
bold marks the least slack of the group.

.. list-table::
   :header-rows: 1

   * - Group
     - Instance
     - Setup SS, F3
     - Setup SS
     - Hold FF
     - Worst port
     - Wire (um), repeaters
     - Pin to stage (um)
     - Next hop (um), repeaters
   * - ``rep_*`` in
     - u_beam_0
     - 260.7
     - 253.6
     - **54.5**
     - ``rep_data[14]``
     - 26.5, 1
     - 24.3
     - 23.5, 2
   * - ``rep_*`` in
     - u_beam_1
     - 266.3
     - 257.6
     - 63.7
     - ``rep_data[57]``
     - 19.3, 1
     - 11.9
     - 105.4, 2
   * - ``rep_*`` in
     - u_beam_2
     - 261.3
     - 215.8
     - 71.5
     - ``rep_data[2]``
     - 21.1, 1
     - 15.6
     - 203.7, 3
   * - ``rep_*`` in
     - u_beam_3
     - 245.6
     - 260.7
     - 54.7
     - ``rep_data[25]``
     - 12.8, 1
     - 10.3
     - 312.1, 6
   * - ``rep_*`` in
     - u_beam_4
     - 305.0
     - 269.9
     - 63.8
     - ``rep_data[52]``
     - 18.6, 1
     - 4.4
     - 375.6, 5
   * - ``rep_*`` in
     - u_beam_5
     - 171.7
     - **193.4**
     - 77.2
     - ``rep_data[41]``
     - 55.1, 2
     - 44.7
     - 452.3, 7
   * - ``cmd_*`` in
     - u_beam_0
     - 157.2
     - 247.0
     - 60.1
     - ``cmd_step[13]``
     - 69.7, 2
     - 51.0
     - 79.3, 2
   * - ``cmd_*`` in
     - u_beam_1
     - 264.4
     - 267.1
     - 66.1
     - ``cmd_amplitude[15]``
     - 28.6, 1
     - 25.2
     - 3.9, 1
   * - ``cmd_*`` in
     - u_beam_2
     - 223.6
     - 216.9
     - 67.2
     - ``cmd_phase[4]``
     - 24.6, 1
     - 21.2
     - 3.2, 1
   * - ``cmd_*`` in
     - u_beam_3
     - 180.3
     - 260.2
     - **56.0**
     - ``cmd_length[7]``
     - 13.7, 1
     - 9.2
     - 207.6, 4
   * - ``cmd_*`` in
     - u_beam_4
     - 126.1
     - 205.5
     - 64.9
     - ``cmd_amplitude[11]``
     - 45.1, 2
     - 40.3
     - 7.9, 1
   * - ``cmd_*`` in
     - u_beam_5
     - 121.2
     - **203.4**
     - 75.2
     - ``cmd_length[6]``
     - 61.0, 2
     - 51.9
     - 363.7, 5
   * - ``corr_*`` out
     - u_beam_0
     - 29.1
     - 249.1
     - 92.5
     - ``corr_data[43]``
     - 38.8, 0
     - 38.4
     - 396.1, 5
   * - ``corr_*`` out
     - u_beam_1
     - 50.0
     - 254.8
     - 82.1
     - ``corr_data[7]``
     - 43.7, 0
     - 43.2
     - 307.9, 5
   * - ``corr_*`` out
     - u_beam_2
     - 134.1
     - 237.1
     - 84.5
     - ``corr_data[7]``
     - 46.4, 0
     - 46.2
     - 193.9, 2
   * - ``corr_*`` out
     - u_beam_3
     - 231.8
     - **217.0**
     - 84.8
     - ``corr_data[43]``
     - 41.8, 0
     - 39.7
     - 70.1, 1
   * - ``corr_*`` out
     - u_beam_4
     - 202.0
     - 253.3
     - **70.9**
     - ``corr_data[7]``
     - 25.9, 0
     - 25.9
     - 8.3, 1
   * - ``corr_*`` out
     - u_beam_5
     - 78.5
     - 250.3
     - 88.5
     - ``corr_data[43]``
     - 32.0, 0
     - 31.8
     - 60.4, 1
   * - ``win_*`` out
     - u_beam_0
     - 83.8
     - 235.1
     - 97.3
     - ``win_full``
     - 48.1, 0
     - 43.9
     - 74.3, 1
   * - ``win_*`` out
     - u_beam_1
     - 221.2
     - 257.1
     - **85.3**
     - ``win_full``
     - 29.1, 0
     - 27.3
     - 51.4, 0
   * - ``win_*`` out
     - u_beam_2
     - 203.3
     - 261.4
     - 100.4
     - ``win_count[12]``
     - 58.9, 0
     - 57.3
     - 30.1, 1
   * - ``win_*`` out
     - u_beam_3
     - 87.9
     - **232.0**
     - 104.1
     - ``win_full``
     - 51.4, 0
     - 48.5
     - 70.3, 0
   * - ``win_*`` out
     - u_beam_4
     - 89.0
     - 259.8
     - 95.5
     - ``win_full``
     - 35.8, 0
     - 34.1
     - 182.3, 2
   * - ``win_*`` out
     - u_beam_5
     - 60.8
     - 239.5
     - 95.3
     - ``win_full``
     - 55.1, 0
     - 51.5
     - 250.9, 3

The whole table, with hold at SS and setup at FF, is written to ``build/risks/port_wires.rst``,
and the F3 figures come from the same script on those layouts.

``make risks-fault`` passed. The wire table stops when ``u_beam_3``'s ``corr_*`` ports are
taken out of the flat results, the trace stops on a group that matches no port, the congestion
report of run K2 stops when no SRAM matches the A pattern, and the size check fails the
pictures at a limit of 1 kB.

Pictures
--------

``make risk-pictures`` draws the final layouts into ``doc/images/``, with the supplies hidden.

.. list-table::
   :header-rows: 1

   * - Picture
     - Contents
     - Size
   * - ``sic_top_placement.png``
     - the whole top with its cells and signal wires, 1245 x 654 pixels
     - 27 kB
   * - ``sic_top_strip_layers.png``
     - the strip under the partitions, its placement density and then M2 to M7 one layer a
       panel, 1247 x 603 pixels
     - 57 kB
   * - ``sic_top_clock_tree.png``
     - the clock nets of the strip (589 nets), west half over east half, 1129 x 300 pixels
     - 30 kB

The strip pictures show the east-west traffic on M2, M4 and M6 from the west end to about
x = 450 um. M7 carries only short north-south wires in the strip and none over the partitions,
since every partition pin that the strip reaches is on the partition's south edge. The dense
block of clock wires at x = 60 to 105 um is the descriptor queue, where 90% of its cells lie.

Not run
-------

* The slack of the hop before or after each stage is not in the flat results, so only its wire
  is given. A valid bit that only enables a clock gate beyond its stage shows no next hop.
* Shift mode and TT were not included.
