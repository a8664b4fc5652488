F1 and F2: flat timing and the one rebudget of the partition's ports
=====================================================================

Flat timing (``make flat``) links the top and the six partitions from their final netlists, one
corner a session, with the top's parasitics and the partition's read once for each instance,
and times the top's functional constraints. Run F1 was its first run on the final layouts of
both levels (commit 55e430f's flow: partition +16.7 ps, top +4.3 ps after the ECO stage). An
earlier trial of the script on the routed layouts before the ECO stage existed gave -17.2 ps;
it was not used for the budgets.

F1 met in every instance: worst setup +7.3 ps at SS (``u_beam_2``, ``res_out_data[93]``), worst
hold +3.5 ps at FF. For every port group it also measured the time that the worst of the six
instances used outside the partition, counted from that instance's mean clock arrival, and a
session on the partition alone gave its own slack at those ports. The proposal rule was the
time used outside plus the 25 ps setup uncertainty, rounded up to 10 ps, wherever the
partition keeps non-negative slack under the new budget::

    rep_*      in   250 ps, used 322.7 ps (u_beam_5), partition slack 246.8 ps -> 350 ps
    cmd_*      in   250 ps, used 385.4 ps (u_beam_5), partition slack 236.5 ps -> 420 ps
    stat_*     out  250 ps, used 337.5 ps (u_beam_3), partition slack 212.8 ps -> 370 ps
    rst_n      in   400 ps, used 380.7 ps (u_beam_2), partition slack 117.6 ps -> 410 ps
    res_out_*  out  330 ps, used 526.7 ps (u_beam_2), partition slack  63.4 ps -> kept

The eight groups that kept their budgets are those where the top uses more time than the
budget and the partition alone has not the slack to give it. Flat timing meets there because
the partition alone is timed more harshly than in place (a port driver on its clock, 5 fF on
every output). The largest share outside is on the north ports, where hold buffers on the top's
path to its own pins take up to 170 ps.

The rebudget went into the partition's constraints and its sign-off configuration (commit
after cc3680a). The partition was then rebuilt, and the top with the new partition views; run
F2 is flat timing on those final layouts (partition +15.0 ps, top +5.4 ps): worst setup +7.2 ps
at SS (``u_beam_2``, ``scan_out[24]``), worst hold +7.9 ps at FF, every instance met.

Run F3 is flat timing on the final layouts after the top's sign-off fixes of run S3 (commit
55744fd): worst setup +4.1 ps at SS (``beam_in_data[162]`` into ``u_beam_5``), worst hold
+9.4 ps at FF, every instance met. The budgets were not changed again.

The table is written by ``scripts/budget_table.py`` from the two runs' results. The setup
slack is the worst at SS over the six instances, the hold slack the worst at FF.

.. list-table:: Partition port budgets against flat slack, before (F1) and after (F2)
   :header-rows: 1

   * - Port group
     - Direction
     - Budget before (ps)
     - Budget after (ps)
     - Setup slack before (ps)
     - Hold slack before (ps)
     - Setup slack after (ps)
     - Hold slack after (ps)
   * - ``rep_*``
     - in
     - 250
     - 350
     - 201.8 (u_beam_5, slow)
     - 37.4 (u_beam_3, fast)
     - 146.0 (u_beam_5, slow)
     - 55.9 (u_beam_3, fast)
   * - ``cmd_*``
     - in
     - 250
     - 420
     - 144.8 (u_beam_4, slow)
     - 39.3 (u_beam_3, fast)
     - 116.4 (u_beam_5, slow)
     - 55.4 (u_beam_4, fast)
   * - ``corr_*``
     - out
     - 250
     - 250
     - 15.2 (u_beam_0, slow)
     - 80.5 (u_beam_4, fast)
     - 40.6 (u_beam_0, slow)
     - 78.1 (u_beam_3, fast)
   * - ``win_*``
     - out
     - 250
     - 250
     - 47.0 (u_beam_5, slow)
     - 105.2 (u_beam_2, fast)
     - 72.4 (u_beam_5, slow)
     - 100.7 (u_beam_1, fast)
   * - ``stat_*``
     - out
     - 250
     - 370
     - 161.6 (u_beam_5, slow)
     - 76.1 (u_beam_1, fast)
     - 181.1 (u_beam_5, slow)
     - 52.8 (u_beam_1, fast)
   * - ``beam_in_*``
     - in
     - 400
     - 400
     - 26.3 (u_beam_0, slow)
     - 21.8 (u_beam_1, fast)
     - 17.1 (u_beam_3, slow)
     - 22.8 (u_beam_2, fast)
   * - ``beam_in_*``
     - out
     - 400
     - 400
     - 19.1 (u_beam_3, slow)
     - 66.5 (u_beam_5, fast)
     - 58.1 (u_beam_2, slow)
     - 50.0 (u_beam_1, fast)
   * - ``res_out_*``
     - in
     - 330
     - 330
     - 20.4 (u_beam_1, slow)
     - 25.7 (u_beam_5, fast)
     - 36.9 (u_beam_4, slow)
     - 26.8 (u_beam_5, fast)
   * - ``res_out_*``
     - out
     - 330
     - 330
     - 7.3 (u_beam_2, slow)
     - 61.1 (u_beam_0, fast)
     - 58.1 (u_beam_3, slow)
     - 46.5 (u_beam_1, fast)
   * - ``rst_n``
     - in
     - 400
     - 410
     - 155.6 (u_beam_2, slow)
     - 123.3 (u_beam_1, fast)
     - 95.6 (u_beam_5, slow)
     - 119.3 (u_beam_1, fast)
   * - ``scan_in*``
     - in
     - 500
     - 500
     - 43.0 (u_beam_0, slow)
     - 23.8 (u_beam_1, fast)
     - 38.6 (u_beam_0, slow)
     - 25.4 (u_beam_1, fast)
   * - ``scan_out*``
     - out
     - 500
     - 500
     - 8.5 (u_beam_2, slow)
     - 67.7 (u_beam_4, fast)
     - 7.2 (u_beam_2, slow)
     - 38.9 (u_beam_1, fast)

Not run: flat timing in shift mode, and at TT.
