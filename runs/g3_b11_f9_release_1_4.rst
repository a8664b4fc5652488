G3, B11 and F9: release 1.4 from the repaired RTL and constraints
==================================================================

Release 1.4 repairs three RTL defects seen at the ports and removes one flow-only constraint
file. Each RTL repair came with a bench case that fails on the RTL of release 1.3 and passes
on the repaired RTL (run B11), and both levels were then laid out again by the whole flow
(run G3) and timed flat (run F9).

The repairs
-----------

* Stale limit (``scheduler``, commit 24b6096). Interface, 'Scheduling', rounds M up, but the
  margin was L/32 and L/16 rounded down at four and two lanes, so the limit was one word high
  for every length that is not a multiple of 32 or 16. A packet of L = 72 at four lanes with
  C - w0 = 1,016 started where it must be dropped (limit 1,015). The margin now adds one when
  the low bits of L are not zero. Three lanes already rounded up.
* Cancellation term (``amplitude_scale`` to ``window_bank``, commit 8d51e1e). The lane
  saturated the 18-bit product term to 16 bits, so the bank subtracted a clipped term wherever
  the term exceeded 16 bits: x = (-20,159, -32,768) against a term of (-20,149, -32,773) gave
  (-10, 0) for (-10, 5). The term now leaves the lane saturated to 17 bits and reaches the
  subtractor whole, through the term gathering at fewer lanes, the word alignment and the
  bank, and every residual is that of Interface, 'Numeric formats'. Only CNT_SAT can still
  differ, for a sample of 32,767 against a term above 65,535, which Interface now states.
  Carrying all 18 bits would count that case too, but the partition then synthesized to
  7,160.5 um2 of cells at the floorplan (66.65% in the fixed outline against 66% +-0.5),
  against 7,093.1 um2 (66.30%) with 17 bits and 7,060.8 um2 (66.13%) in release 1.3.
* Replica errors (``scheduler``, commit 152506a). After a missing ``rep_last`` the scheduler
  took beats up to the next one without knowing whose they were. A lost flag in a cancel
  stream made it swallow the next packet's estimate stream, and every later packet went out
  of step, the last one holding its beams. An estimate stream with extra beats gave its real
  cancel stream to the next packet. The scheduler now counts the beats after the L/4-th one:
  a count of L/4 in an estimate stream, or of the head descriptor's L'/4 in a cancel stream,
  is a lost flag, and a head whose estimate stream was taken is dropped as a replica error
  with one stream discarded (Interface, 'Replica'). It adds 11 registers.
* Flow-only hold constraints (commit d15d07a). ``constraints/sic_top_flow_hold.sdc`` gave the
  AXI inputs a minimum input delay from the core clock, a view that no sign-off mode has,
  since both modes time those ports against ``axi_clk_out``. The file and its loader are gone.

Run B11: the bench cases
------------------------

The cases were written from Interface alone and built with the simulator of the sign-off bench
without optimisation, at 4, 3 and 2 lanes, first on the RTL of release 1.3 and then on the
repaired RTL (bench commits 0d61e02, 3da291d and 343860f, merged at ccc76ca).

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Release 1.3 RTL
     - Repaired RTL
   * - Stale limit at L = 72 and 200, one word past the limit and at it (``descriptors``)
     - fails at 4 and 2 lanes, passes at 3
     - passes at 4, 3 and 2
   * - ``exact_term.hex``: one packet of 64 at a gain of 190 over a QPSK replica of +-127,
       73 terms beyond 16 bits (``exact``)
     - the 73 residuals differ at 4, 3 and 2 lanes
     - passes at 4, 3 and 2
   * - Lost flag in a cancel stream, tags 60 to 62 of L = 192 (``replica_errors``)
     - fails at 4, 3 and 2 lanes
     - passes at 4, 3 and 2
   * - Five extra beats in an estimate stream of L = 128 (``replica_errors``)
     - fails at 4, 3 and 2 lanes
     - passes at 4, 3 and 2

The first failure lines on the release 1.3 RTL at four lanes::

    BENCH FAIL ... stale limit: tag 110 with L = 72, C - w0 = 1016, limit 1015 at 4 lanes: LAST_TAG outcome 0, expected 1
    BENCH FAIL ... exact_term.hex: beam 3 residual 40, packet 0 (tag a0) sample 0: expected 000cfff3 (I 12 Q -13), seen 000bfff3 (I 11 Q -13)
    BENCH FAIL ... lost rep_last in the cancel stream of tag 60: tag 61 gave LAST_TAG outcome 0, expected 3
    BENCH FAIL ... 5 extra beats in the estimate stream of tag 33: the streams of tag 40 not taken within 2000 cycles

The other two kinds, a lost flag in an estimate stream and six extra beats in a cancel stream,
were in the run already and pass on both RTLs. On the repaired RTL the whole sign-off list of
twelve runs passed at four lanes (``FIGURE packet_cycles 568``), and the three changed runs at
three and two lanes. Four planted faults of ``tests/faults/`` put each defect back into the
repaired RTL, and each bench fault run fails with the case's own message (``make
bench-fault-term_clipped``, ``-stale_floor``, ``-estimate_count_ignored`` and
``-cancel_count_ignored``).

Weaknesses: the outcome of tag 60 is read from the counters only, because tag 61 is dropped a
few cycles later and overwrites LAST_TAG; on the release 1.3 RTL the run stopped at 25 failures
before it reached the L = 200 pair; the term case widens terms in four beams of six. The gain
had to be 190, not the 180 first tried, for the window samples to reach the rails.

Run G3: both levels laid out again
----------------------------------

``make NUM_CORES=8 route`` on commit 0e929a8, whose RTL, constraints and flow are those of the
release; ccc76ca adds the bench and leaves every stage's inputs unchanged. Synthesis gave
46,116 cells in the partition (46,091 in release 1.3) and 35,042 in the top (35,184)::

    floorplan: utilization 66.30%
    route: wns 7.3 ps, tns 0 ps, cells 55390, cell area 7897.9 um2, utilization 70.50%
    eco: wns 7.3 ps, tns 0 ps, cells 55448, cell area 7902.3 um2, utilization 70.52%
    eco: hold wns 8.1 ps, tns 0 ps
    route: wns 25.8 ps, tns 0 ps, cells 42760, cell area 6539.4 um2, utilization 88.72%
    eco: wns 25.8 ps, tns 0 ps, cells 42986, cell area 6556.4 um2, utilization 88.74%
    eco: hold wns 10.1 ps, tns 0 ps

Both levels route with no overflow, no router violation and no unrouted net. The partition's
worst setup path is again a scan input behind three hold buffers, ``scan_in[6]`` into
``u_pass_control.tag_last_q[0]/SI`` at +7.3 ps, the cause that run A1 named for release 1.3
(Plan, 'Hold repair'). The top's placed design missed by -13.5 ps with ideal clocks on the
joint estimator's Doppler product (``mantissa[4][8]`` to ``doppler_product[4][19]``, 21 cells,
+1.9 ps in release 1.3), whose RTL is unchanged but whose synthesis moved with the new
scheduler. The clock tree stage repaired it, and ``signoff/pending`` lists the placed figure.

Without the flow-only hold constraints the top has 1,419 hold buffers, against 2,146 in
release 1.3, counted by instance name in the final netlist. The partition has 1,917 (1,729),
and ``make sram-paths`` gives each SRAM's gate on its own BUFx4, read slack of 17.1 ps at
least (23.3) and input hold slack of 8.2 ps at least (8.3).

Run F9: flat timing
-------------------

``make flat`` on the layouts of G3::

    PASS  flat_setup_func_slow: 9.6 ps (sic_top, u_beam_4/g_lane[1].u_rotator.rotated[29]$_DFF_P_/D)
    PASS  flat_hold_func_fast: 8.1 ps (sic_top, u_beam_0/u_correlation_reduce.quadrature_carry_q[2]$_DFF_P_/SI)
    PASS  flat_hold_shift_slow: 19.7 ps (sic_top, u_beam_2/g_lane[3].u_scale.quadrature_sum_q[5]$_DFF_P_/SI)
    PASS  flat_hold_shift_fast: 8.1 ps (sic_top, u_beam_0/u_correlation_reduce.quadrature_carry_q[2]$_DFF_P_/SI)
    OPEN  budget_use_func_beam_in_inputs: 443.1 ps of 400 ps (u_beam_5), listed in signoff/pending
    OPEN  budget_use_func_beam_in_outputs: 401.6 ps of 400 ps (u_beam_3), listed in signoff/pending
    OPEN  budget_use_func_res_out_inputs: 360.2 ps of 330 ps (u_beam_5), listed in signoff/pending
    OPEN  budget_use_func_res_out_outputs: 344.6 ps of 330 ps (u_beam_3), listed in signoff/pending

The first flat run failed on the beam outputs, 1.6 ps over their budget in u_beam_3 and not
listed; they are listed now, with the cause that the residual outputs share. No other group
is over.

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (G2, F8)
     - Release 1.4 (G3, F9)
   * - Partition setup / hold after the ECO stage
     - +10.0 / +7.7 ps
     - +7.3 / +8.1 ps
   * - Top setup / hold after the ECO stage
     - +15.7 / +10.0 ps
     - +25.8 / +10.1 ps
   * - Hold buffers, partition / top
     - 1,729 / 2,146
     - 1,917 / 1,419
   * - SRAM read slack / input hold slack, least
     - 23.3 / 8.3 ps
     - 17.1 / 8.2 ps
   * - Flat functional setup at SS / hold at FF
     - +10.0 / +8.1 ps
     - +9.6 / +8.1 ps
   * - Flat shift hold at SS / FF
     - +23.5 / +8.1 ps
     - +19.7 / +8.1 ps
   * - North groups: beam in, beam out, residual in, residual out
     - 438.3, 397.4, 360.7, 345.3 ps
     - 443.1, 401.6, 360.2, 344.6 ps

Worse than release 1.3: the partition's setup after the ECO stage (a hold buffer more on a
scan input, as above), its SRAM read slack (a new placement, not traced further), the beam
inputs by 4.8 ps and the beam outputs by 4.2 ps (the partition's pins were placed again for
the new netlist). Not run here: TT flat timing, the fallback of an ungated SRAM, and a trace of
the hold buffers by cause as in run A2.
