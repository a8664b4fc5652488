G4, B12, F10 and A4: release 1.5 from the mended scheduler
==========================================================

Release 1.5 mends one cause in the scheduler, in two places where a lost ``rep_last`` still
put every later packet out of step with its streams. The bench cases came first (run B12), the
top was then laid out again by the whole flow (run G4) and timed flat with its six partitions
(run F10), and the layouts of release 1.4 were built once more to trace what got worse (run
A4). The partition's RTL is unchanged.

The mend
--------

Interface, 'Replica', counts the beats after a missing ``rep_last`` so that one lost flag costs
at most two packets. Release 1.4 did so only in the streams of a packet that had started, and
judged a cancel stream's count only against a well-formed descriptor at the head.

* A stale or timed-out packet (state DRAIN) took its streams up to the second ``rep_last`` and
  counted nothing. A lost flag in its cancel stream made the drop swallow the next packet's
  estimate stream, and a lost flag in its estimate stream made it run on to that packet's
  estimate ``rep_last``. Every later packet then took the wrong streams until a core reset, and
  the last one held its beams.
* After a lost flag in a cancel stream, a malformed descriptor waiting at the head (it waits
  while a packet is in progress) made the count pass for extra beats.

The scheduler now counts a drop's beats at the port (commit c328d35). After the L/4-th beat of
the drop's estimate stream, a count of its own L/4 is a lost flag and ends the drop. Any count
after a cancel stream's L/4-th beat, of a packet that started, was dropped or was marked, is kept
and judged when the next well-formed descriptor reaches the head, past malformed ones, which
take no stream. A well-formed head waits while a count is pending, and an assertion holds it.
The top gains 32 registers (8,074 to 8,106) and 269 cells at synthesis (35,042 to 35,311).
Two planted faults put each cause back (``drain_count_ignored``, ``cancel_count_at_head``,
commit 71a6830).

Run B12: the bench cases
------------------------

The cases were written from Interface alone and built with the simulator of the sign-off bench
without optimisation, at 4, 3 and 2 lanes, first on the RTL of release 1.4 (commit 0cc41a6) and
then on the mended RTL (bench commits 0c3d5c1, 5bfdcfb and 2bdff2e). They run in
``replica_errors`` after a core reset, once the windows have filled, with tags 70 to 124, ten a
case. A case that fails is followed by a core reset, so that the later cases are judged on
their own.

.. list-table::
   :header-rows: 1

   * - Case (tags)
     - Release 1.4 RTL, 4, 3 and 2 lanes
     - Mended RTL
   * - Stale head, lost flag in its cancel stream (70 to 73)
     - tag 72 outcome 3, CNT_REP_ERR 2
     - passes at 4, 3 and 2
   * - Stale head, lost flag in its estimate stream (80 to 83)
     - tag 81 outcome 3, CNT_DONE 0 of 3, CNT_REP_ERR 2
     - passes at 4, 3 and 2
   * - Timed-out head, lost flag in its cancel stream (90 to 93)
     - tag 92 outcome 3, CNT_REP_ERR 2
     - passes at 4, 3 and 2
   * - Timed-out head, lost flag in its estimate stream (100 to 103)
     - tag 101 outcome 3, CNT_DONE 0 of 3, CNT_REP_ERR 2
     - passes at 4, 3 and 2
   * - Lost flag in a cancel stream, empty mask at the head (110 to 114)
     - tag 113 outcome 3, CNT_REP_ERR 3
     - passes at 4, 3 and 2
   * - The same with a length of 60 at the head (120 to 124)
     - tag 123 outcome 3, CNT_REP_ERR 3
     - passes at 4, 3 and 2

On the release 1.4 RTL every case also finds ``rep_ready`` high after the streams (STATUS
003f0100) and a beam held at the eviction of its oldest packet, four messages a case. The
first at four lanes::

    stale tag 70, lost rep_last in its cancel stream: tag 72 gave LAST_TAG outcome 3, expected 0
    ... rep_ready high after the streams of tag 73, STATUS 003f0100
    ... CNT_DONE 0 (expected 2), CNT_REP_ERR 2 (expected 1)
    ... a beam held at 4897 samples, short of 4960 past the first word of tag 73

On the mended RTL the whole ``replica_errors +seed=6`` run passed at 4, 3 and 2 lanes (106,629,
106,613 and 106,677 cycles, against 56,100 before), and all twelve sign-off runs at four lanes
(``FIGURE packet_cycles 568``). The two planted faults each fail only their own cases:
``drain_count_ignored`` the four of a dropped head and ``cancel_count_at_head`` the two of a
malformed one. The fault ``cancel_count_ignored`` of release 1.4 no longer applied to the
mended scheduler and was written again for it (commit f0aee8c), with the same effect.

While the cases were written, the case of release 1.4 for a lost flag in a cancel stream (tags
60 to 62) turned out to place its packets before it gave tag 61 its outcome, so the samples of
61 were never judged in its masked beams. It now sets the outcome first, and 61 must come out
unchanged in every beam (commit 5bfdcfb).

Weaknesses: the dropped heads carry no signal in the beams (the stale head's samples have left
the window, the timed-out head lies past the run's end); the outcome of tags 110 and 120 is read
from the counters only, because LAST_TAG is overwritten within a few cycles; the counter
messages give totals since the reset; at two lanes the last packet of the timed-out estimate
case starts 26 words inside its stale limit. Not covered: an early ``rep_last`` or extra beats
in a stream of a dropped packet, and a lost flag in the one stream of a packet dropped for a
lost flag. Built with optimisation on a loaded machine, the twelve sign-off runs took 34.4 s
together, 4.4 s of it in ``replica_errors`` (1.4 s in release 1.4), against the sign-off
bench's 40 s.

Run G4: the top laid out again
------------------------------

``make NUM_CORES=8 route`` on commit caae7b3. The partition's synthesis ran again, because its
stamp reads the whole RTL, and gave the same netlist, so its later stages were kept from run G3.
The top ran from synthesis::

    detail: wns -8.3 ps, tns -13 ps, cells 40653, cell area 6229.3 um2, utilization 88.50%
    cts: u_beam_0/clk 0 delay buffers, pin 150.9 -> 150.9 ps, registers 395.9 ps against the top's 408.4 ps
    groute: no overflow
    route: wns 24.5 ps, tns 0 ps, cells 42884, cell area 6725.1 um2, utilization 88.85%
    eco: wns 24.5 ps, tns 0 ps, cells 43121, cell area 6742.6 um2, utilization 88.87%
    eco: hold wns 10.0 ps, tns 0 ps

No router violation and no unrouted net. The placed top misses by -8.3 ps with ideal clocks on
``scan_in[0]`` into the scan input of a descriptor queue entry through seven buffers across the
top, and the joint estimator's path of release 1.4 has -3.2 ps. The clock tree stage repairs
both, and ``signoff/pending`` lists the placed figure. The top has 1,378 hold buffers (1,419 in
release 1.4), counted by instance name in the final netlist.

The clock tree differs from release 1.4 in one respect. The top's registers now arrive at
408.4 ps on average at SS, against 423.8 ps, and the partitions' registers at 389.1 to 395.9 ps,
which lies within half a delay buffer of the aim, so no partition got one (release 1.4 gave each
one of 25 ps, for 414.6 to 426.8 ps).

Run F10: flat timing
--------------------

``make flat`` on the layouts of G4::

    flat: func slow setup wns 9.6 ps (u_beam_3/g_lane[1].u_rotator.g_stage[5].g_register.x_q[12]$_DFF_P_/QN to u_beam_3/g_lane[1].u_rotator.rotated[29]$_DFF_P_/D)
    flat: func fast hold wns 3.9 ps (desc_data[25] to u_descriptor_queue.in_data_q[25]$_DFF_P_/D)
    flat: shift slow hold wns 2.9 ps (rep_last to u_replica_broadcast.beat_last_q$_DFF_P_/D)
    flat: shift fast hold wns 3.8 ps (desc_data[25] to u_descriptor_queue.in_data_q[25]$_DFF_P_/D)
    OPEN  budget_use_func_beam_in_inputs: 401.0 ps of 400 ps (u_beam_5), listed in signoff/pending
    PASS  budget_use_func_beam_in_outputs: 399.3 ps of 400 ps (u_beam_5)
    OPEN  budget_use_func_res_out_inputs: 330.4 ps of 330 ps (u_beam_5), listed in signoff/pending
    OPEN  budget_use_func_res_out_outputs: 336.6 ps of 330 ps (u_beam_3), listed in signoff/pending

The first flat run failed because the beam outputs were still listed in ``signoff/pending``
although they are now within their budget; the row was removed. Every partition instance keeps
its figures of run F9 inside (+9.6 ps setup at SS, +8.1 ps hold at FF, +19.7 ps shift hold at SS).

Run A4: release 1.4 built again
-------------------------------

To find the cause of the worse flat hold, ``make NUM_CORES=6 route`` and ``make flat`` ran in a
scratch checkout of commit 0cc41a6 (release 1.4). They gave the figures of runs G3 and F9
exactly, the top's placed -13.5 ps and clock tree included. A timing session on each final top
with its own parasitics, and the input delay left at zero so that only the two layouts differ,
reads the two worst hold paths of F10 as follows.

.. list-table:: Top-only hold on the two ports, input delay 0 (ps)
   :header-rows: 1

   * - Path, corner
     - Release 1.4 (A4)
     - Release 1.5 (G4)
   * - ``rep_last`` to ``beat_last_q``, SS: data / capture clock / slack
     - 140.6 / 440.0 / -317.9
     - 100.3 / 432.4 / -351.7
   * - ``rep_last`` to ``beat_last_q``, FF: slack
     - -191.8
     - -211.6
   * - ``desc_data[25]`` to ``in_data_q[25]``, SS: slack
     - -320.2
     - -321.0

In release 1.4 ``rep_last`` reached its register through a rebuffer and a hold buffer of 82 ps.
In release 1.5 it takes two rebuffers of the setup repair and no hold buffer, 40 ps less at SS,
and its register's clock comes 7.6 ps earlier. ``rep_last`` now also feeds the drop's count at
the port. The top's own timing sets its input delays from the mean clock arrival of its
registers, and there every hold path passes (+10.0 ps at the ECO stage). The flat run sets them
from the chip-wide reference register, and there the two port paths keep +2.9 to +6.0 ps, where
no top path came below +19.7 ps at SS or +8.1 ps at FF in release 1.4. Both modes still meet.

The north groups moved the other way: beam in 443.1 to 401.0 ps, beam out 401.6 to 399.3 ps,
residual in 360.2 to 330.4 ps, residual out 344.6 to 336.6 ps. Without the 25 ps delay buffer
each partition's clock arrives earlier in the flat run (375.5 to 382.2 ps against 409.0 to
420.1 ps at SS), and the top was placed anew; which of the two gave the time back was not
traced.

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.4 (G3, F9)
     - Release 1.5 (G4, F10)
   * - Top setup / hold after the ECO stage
     - +25.8 / +10.1 ps
     - +24.5 / +10.0 ps
   * - Top placed slack, ideal clocks
     - -13.5 ps
     - -8.3 ps
   * - Hold buffers, top
     - 1,419
     - 1,378
   * - Flat functional setup at SS / hold at FF
     - +9.6 / +8.1 ps
     - +9.6 / +3.9 ps
   * - Flat shift hold at SS / FF
     - +19.7 / +8.1 ps
     - +2.9 / +3.8 ps
   * - North groups: beam in, beam out, residual in, residual out
     - 443.1, 401.6, 360.2, 344.6 ps
     - 401.0, 399.3, 330.4, 336.6 ps

Worse than release 1.4: the top's setup after the ECO stage by 1.3 ps and hold by 0.1 ps (a new
placement of the top), and the flat hold of the two port paths above. Not run here: TT flat
timing, and a trace of the top's hold buffers by cause as in run A2.
