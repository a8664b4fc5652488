F4: budget use, flat timing in shift mode, and the views against flat
=====================================================================

Run F4 is ``make flat`` on the final layouts in the build folder of commit e1f6a25 (partition
``final.odb`` and ``final.spef`` of 02:41, top of 02:50, the layouts of runs S4, S5 and F3),
at two threads a session. It repeats F3 in functional mode with the same figures (+4.1 ps
setup at SS into ``u_beam_5`` from ``beam_in_data[162]``, +9.4 ps hold at FF), and adds three
things:

- the time used outside the partition in every instance, held to the partition's budgets;
- flat timing in shift mode at SS and FF;
- the top timed with the partitions by their routed views, as its sign-off times it, against
  flat timing, port group by port group.

Each session takes about 20 s. The stages of either level were not rebuilt; the targets were
run with ``make -o`` on both final databases and both routed views.

Budget use
----------

``scripts/budget_use.py`` reads the budgets from the partition's SDC of the mode and the time
that flat timing found used outside the partition at SS (``port_groups.csv``). For an input
that time is the latest arrival at the partition pin after the instance's mean clock arrival.
For an output it is the time left after the pin before the capturing edge, less the 25 ps of
setup uncertainty, because the partition's SDC adds that to the budget again. A group over its
budget in any instance fails unless ``signoff/pending`` lists it under
``budget_use_MODE_GROUP_inputs`` or ``_outputs`` (``budget_use_func_res_out_outputs``). A row
for a group that is within its budget fails too, and so does a line of the file that is
neither a sign-off key nor an own key without a colon.

In functional mode nine of the twelve groups are over budget. Only ``rep_*``, ``cmd_*`` and
``stat_*``, three of the four groups raised in the rebudget, are within:

.. list-table:: Time used outside the partition at SS, functional mode (ps)
   :header-rows: 1

   * - Port group
     - Direction
     - Budget
     - ``u_beam_0``
     - ``u_beam_1``
     - ``u_beam_2``
     - ``u_beam_3``
     - ``u_beam_4``
     - ``u_beam_5``
     - Worst over budget
   * - ``rep_*``
     - in
     - 350
     - 257.9
     - 230.8
     - 234.0
     - 257.5
     - 195.4
     - 328.4
     - -21.6 (``u_beam_5``)
   * - ``cmd_*``
     - in
     - 420
     - 342.2
     - 241.3
     - 270.9
     - 330.0
     - 362.3
     - 376.1
     - -43.9 (``u_beam_5``)
   * - ``corr_*``
     - out
     - 250
     - 328.1
     - 317.0
     - 210.7
     - 92.3
     - 197.4
     - 292.8
     - +78.1 (``u_beam_0``)
   * - ``win_*``
     - out
     - 250
     - 249.3
     - 115.7
     - 130.6
     - 250.5
     - 263.1
     - 317.6
     - +67.6 (``u_beam_5``)
   * - ``stat_*``
     - out
     - 370
     - 255.8
     - 215.3
     - 176.2
     - 227.0
     - 245.2
     - 345.7
     - -24.3 (``u_beam_5``)
   * - ``beam_in_*``
     - in
     - 400
     - 477.9
     - 481.4
     - 477.9
     - 485.3
     - 480.5
     - 482.4
     - +85.3 (``u_beam_3``)
   * - ``beam_in_*``
     - out
     - 400
     - 435.7
     - 485.8
     - 487.2
     - 469.6
     - 444.5
     - 425.8
     - +87.2 (``u_beam_2``)
   * - ``res_out_*``
     - in
     - 330
     - 375.0
     - 370.6
     - 367.3
     - 360.6
     - 370.5
     - 379.7
     - +49.7 (``u_beam_5``)
   * - ``res_out_*``
     - out
     - 330
     - 383.3
     - 489.9
     - 499.4
     - 493.6
     - 472.7
     - 467.7
     - +169.4 (``u_beam_2``)
   * - ``rst_n``
     - in
     - 410
     - 330.1
     - 284.8
     - 346.5
     - 419.1
     - 388.2
     - 413.4
     - +9.1 (``u_beam_3``)
   * - ``scan_in*``
     - in
     - 500
     - 494.2
     - 506.7
     - 503.4
     - 500.7
     - 510.1
     - 515.7
     - +15.7 (``u_beam_5``)
   * - ``scan_out*``
     - out
     - 500
     - 514.2
     - 548.1
     - 546.6
     - 535.1
     - 510.8
     - 540.3
     - +48.1 (``u_beam_1``)

Flat timing meets in spite of this because the partition alone keeps the slack that the top
takes (run F1). The budgets were not changed, since the specification allows one rebudget
only. On the north groups (``beam_in_*``, ``res_out_*``) and the scan groups, which face a top
pin through one buffer, the time also depends on the reference register that the top's port
delays count from (see the views below): at SS it is a register of ``u_beam_4`` whose late
arrival is 454.0 ps, 28 to 35 ps after the instances' mean arrivals of 418.6 to 425.9 ps, and
the outputs of ``u_beam_4`` get 36.7 ps back by reconvergence with its clock path. We did not
break the time of ``corr_*`` and ``win_*`` down further.

In shift mode (budgets of 2,200 ps) one group is over: ``res_out_*`` outputs use 2,202.6 ps in
``u_beam_4``, 2.6 ps over. Every other group is within, the closest ``scan_out*`` at 2,175.0 ps.

With the present ``signoff/pending``, which is empty, the check fails on these ten groups:
nine in functional mode and ``res_out_*`` in shift mode.

Flat timing in shift mode
-------------------------

The session links the same netlists and parasitics and reads the top's shift SDC
(``constraints/sic_top_shift.sdc``). The partition's own shift SDC is not read. Its clock,
uncertainty and derates are the top's, and its case analysis arrives on its own, because
``test_mode`` and ``scan_en`` pass to every partition pin through buffers only and the top
holds them at 1. The SRAM's 10% derate is added by the script, as in functional mode. The
partition's 2,200 ps port budgets are replaced by the real paths, which the shift budget use
above holds to them. Since ``test_mode`` holds the reset synchronizers inactive, every
partition's ``rst_n`` is held at 1, and the script now leaves out a group that the mode holds
constant in every instance (``flat: shift slow rst_n input is held constant in every
instance``). A group held in some instances only stops the session.

.. list-table:: Flat timing in shift mode, worst slack (ps)
   :header-rows: 1

   * - Scope
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - both levels
     - 392.9
     - -47.9
     - 431.5
     - -34.9
   * - ``u_beam_0``
     - 2,589.5
     - 21.7
     - 2,788.4
     - 10.1
   * - ``u_beam_1``
     - 2,593.8
     - 21.7
     - 2,787.8
     - 10.1
   * - ``u_beam_2``
     - 2,583.3
     - 21.7
     - 2,781.0
     - 10.1
   * - ``u_beam_3``
     - 2,579.3
     - 21.7
     - 2,777.7
     - 10.1
   * - ``u_beam_4``
     - 2,580.5
     - 21.7
     - 2,778.3
     - 10.1
   * - ``u_beam_5``
     - 2,585.7
     - 21.7
     - 2,786.1
     - 10.1

Every instance meets. The worst hold inside each is 10.1 ps at FF on
``u_pass_control.cancel_one_q[5]`` (SI), the same in all six. Across the boundary the scan
chains keep 30.1 ps of hold at FF on ``scan_in*`` (``u_beam_3``) and 65.8 ps on ``scan_out*``.

The two misses are not partition paths. They are the top's output ``axi_clk_out``, which in
shift mode carries ``clk`` through the bypassed divider as data, against an output delay of 0
at the reference register. In flat timing that register is one of ``u_beam_1`` (late arrival
453.5 ps at SS) while the clock reaches the pin at 401.0 ps early. The top's own sign-off
counts from a register of the top (S4, +15.4 ps at SS). The summary therefore fails on
``flat_hold_shift_slow`` and ``flat_hold_shift_fast`` until they are listed or the reference
is settled as below.

Views against flat
------------------

``scripts/view_timing.tcl`` times the top with each partition as a cell of its routed view of
the corner, the top's own SPEF and its functional SDC, and reports the worst slack at every
instance's port groups. ``scripts/views_against_flat.py`` sets them against flat timing. Both
sessions read the same top SPEF (the flow's), so the comparison isolates the views. The top's
sign-off extracts its own parasitics: for ``beam_in_data[162]`` into ``u_beam_5`` it gave
+17.9 ps (S4), this session +23.4 ps, and this session's worst setup is +9.0 ps at
``beam_in_ready[2]``, a path that S4 did not report below +17.9 ps. We did not look into that
difference.

.. list-table:: Worst slack over the six instances, views against flat (ps)
   :header-rows: 1

   * - Port group
     - Direction
     - Setup SS, views
     - Setup SS, flat
     - Hold FF, views
     - Hold FF, flat
     - Largest difference in one instance
   * - ``rep_*``
     - in
     - 171.9
     - 171.7
     - 52.0
     - 52.3
     - 0.3
   * - ``cmd_*``
     - in
     - 121.5
     - 121.2
     - 51.5
     - 51.7
     - 0.3
   * - ``corr_*``
     - out
     - 27.3
     - 29.1
     - 74.1
     - 73.7
     - 2.9
   * - ``win_*``
     - out
     - 57.4
     - 60.8
     - 106.7
     - 106.6
     - 3.4
   * - ``stat_*``
     - out
     - 140.6
     - 142.7
     - 80.6
     - 80.2
     - 2.1
   * - ``beam_in_*``
     - in
     - 23.4
     - 4.1
     - 16.8
     - 25.8
     - 19.4
   * - ``beam_in_*``
     - out
     - 9.0
     - 12.6
     - 70.1
     - 57.3
     - 39.8
   * - ``res_out_*``
     - in
     - 44.7
     - 25.4
     - 19.5
     - 28.6
     - 19.3
   * - ``res_out_*``
     - out
     - 9.9
     - 17.5
     - 68.5
     - 54.0
     - 40.1
   * - ``rst_n``
     - in
     - 132.1
     - 133.4
     - 117.3
     - 117.0
     - 1.3
   * - ``scan_in*``
     - in
     - 40.4
     - 21.6
     - 21.7
     - 30.8
     - 19.2
   * - ``scan_out*``
     - out
     - 10.0
     - 13.3
     - 78.3
     - 59.2
     - 39.6

Where the top's side is a register (``rep_*``, ``cmd_*``, ``corr_*``, ``win_*``, ``stat_*``,
``rst_n``) the views agree with flat timing within 3.4 ps in every instance, and they are
optimistic by at most 0.3 ps for setup and 0.9 ps for hold. Every difference over 5 ps lies
on a group that meets a top pin, and every one comes from the reference register of the
top's port delays, not from the views. The top's SDC counts them from the register nearest the
mean clock arrival (``at_mean_arrival``). In flat timing that mean is taken over all 49,335
registers, of which the partitions hold 41,280, and in the top alone over its own 8,055 (406.0
ps at SS, against 418.6 to 425.9 ps for the partitions):

.. list-table:: Reference register of the top's port delays
   :header-rows: 1

   * - Session
     - Corner
     - Register
     - Early arrival (ps)
     - Late arrival (ps)
   * - flat
     - SS
     - ``u_beam_4/g_bank[2].u_bank.term_q[70]``
     - 386.2
     - 454.0
   * - views
     - SS
     - ``u_joint_estimator.g_result[5].angle_q[18]``
     - 377.4
     - 434.7
   * - flat
     - FF
     - ``u_beam_3/u_correlation_reduce.quadrature_carry_q[29]``
     - 232.1
     - 269.4
   * - views
     - FF
     - ``g_partition[3].u_stage.rep_data[41]``
     - 223.4
     - 254.5

- Inputs at SS start 19.3 ps later in flat timing (454.0 against 434.7), which is the setup
  difference of ``beam_in_*`` and ``res_out_*`` in every instance (18.8 to 19.4 ps with
  ``scan_in*``). At FF they start 8.7 ps later, so flat timing has about 9 ps more hold.
- Outputs are required 8.8 ps later at SS and 14.9 ps later at FF in flat timing, and
  reconvergence credits the clock path that a launching register shares with the reference.
  In flat timing that is the whole tree down to ``clkbuf_1_0__f_clk`` inside ``u_beam_4`` at SS
  (36.7 ps, against 6.4 ps in the views) and inside ``u_beam_3`` at FF (25.3 ps, against
  3.2 ps), so those instances gain and the others lose by instance.

The views themselves were checked at the points named for them, and none is a cause:

- Each corner's view is written in its own session. The routed-views rule runs one session a
  corner with ``CORNERS`` set to it, and the fast session's log reads the FF libraries and the
  SRAM view only.
- The fast view carries fast clock-to-output: ``beam_in_ready`` at the smallest slew and load
  is 218.5 ps in the fast view against 385.5 ps in the slow one. Through the view,
  ``res_out_data[86]`` arrives at 333.7 ps at FF against 333.4 ps in flat timing, and
  ``res_out_data[157]`` at 788.5 ps at SS against 787.5 ps.
- The pin capacitance matches the real net: the top's buffer before ``u_beam_5/beam_in_data[2]``
  drives 2.7 fF in both sessions, with 21.1 and 21.4 ps of slew.
- The setup arc of an input matches: without the reference, ``beam_in_data[162]`` into
  ``u_beam_5`` differs by 0.0 ps.
- The latency written beside the view is short. ``sic_beam_slow.latency`` holds 222.6 ps and
  ``sic_beam_fast.latency`` 139.4 ps, while the partition's registers sit 233.3 ps (SS) and
  144.0 ps (FF) after its clock pin in flat timing. The latency is taken with an ideal edge at
  the clock pin, because the view's session drops every ``set_driving_cell``, while the top's
  buffer drives the pin with 41.5 ps of slew at SS and 20.0 ps at FF. The partition alone
  with those slews set on ``clk`` gives 233.3 ps and 143.5 ps. The timing tables are indexed by
  slew and are not affected, but the top's tree balanced its registers to the short figure,
  which leaves the partitions' registers 16.8 ps after the top's on average at SS and moves
  the flat reference register into a partition.

Proposed changes, not made here:

- ``flow/views.tcl``: after ``write_timing_model`` and before ``mean_clock_arrival``, set the
  clock pin's slew to what the top's tree gives it, with ``set_input_transition
  $::env(CLOCK_PIN_SLEW) [get_ports clk]``, and have the routed-views rule pass 41.5 ps for the
  slow view and 20.0 ps for the fast one (the typical figure is not measured). The latency
  files then read 233.3 ps and 143.5 ps. ``write_timing_model`` itself needs no change, and it
  must stay ahead of the new line, because a driver on the clock port would be counted into
  every arc.
- Flat timing: count the top's port delays from the same register as the top's sign-off,
  or state that flat timing counts them from the mean of both levels. As it stands, the
  partition-facing top pins read up to 19.3 ps worse for setup and up to 40 ps better in the
  reference's own instance than the top's sign-off allows, and the shift-mode ``axi_clk_out``
  hold miss comes from the same choice.

Not run or not checked
----------------------

- No row was added to ``signoff/pending``, so ``make flat`` ends with a failure of the budget
  use (ten groups) and of the shift summary (two).
- TT was not run, and the views were compared in functional mode only, since they are written
  from the functional SDC.
- The difference between the top's sign-off extraction and the flow's SPEF was not looked
  into.
- The held-group stop has no fault run, because no input was found that holds a group in some
  instances only.
- The budget table still prints a proposal column (``flat-table``). It is not a second
  rebudget, and the budgets stand as the run F1 record gives them.
