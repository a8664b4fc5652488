D1: SRAM enable duty in the workload run
========================================

Release 1.1 clocks each SRAM through a clock gate enabled by its access (commit 5b12bd8), and
we wanted the duty of those gates in the run that gives sign-off its power. ``make sram-duty``
(commit 19728ca, four threads) builds the top testbench unchanged with a counter bound into
every ``window_bank`` and runs ``+test=workload +period_ns=0.7407`` with Verilator. It counts
over the whole run, which is the window of the sign-off power check, since neither
configuration sets one. The run passed (``FIGURE packet_cycles 568``, ``BENCH PASS``) and
ended at 25,528.15 ns, the ``workload_ns`` of run S6, after 34,498 edges.

::

    sram duty: 34498 edges in 25528.150 ns, 2.690 pJ a pulse
    beam bank  enabled  duty % mask edges in mask %  out % pass rd wr back ing rd ing wr ingest %
       0    0     2745    7.96       5690     36.77   2.27    1290     645    277    533     2.35
       0    1     2730    7.91       5691     36.50   2.27    1280     640    277    533     2.35
    PASS  sram duty: every SRAM's gated pulses equal its enabled edges

A beam counts as in the mask from the estimate command at its pass control to the last
write-back of the cancel pass in that bank. The six beams gave the same counts in every bank,
because every packet of the run holds all six beams and the beams ingest at the same rate.

.. list-table:: Enable duty by bank, the same in beams 0 to 5
   :header-rows: 1

   * - Bank
     - Enabled edges
     - Whole run
     - In the mask
     - Out of the mask
     - Pass reads, write-backs, ingest reads, ingest writes
   * - 0
     - 2,745
     - 7.96%
     - 36.77%
     - 2.27%
     - 1,290, 645, 277, 533
   * - 1
     - 2,730
     - 7.91%
     - 36.50%
     - 2.27%
     - 1,280, 640, 277, 533
   * - 2
     - 2,742
     - 7.95%
     - 36.73%
     - 2.27%
     - 1,288, 644, 277, 533
   * - 3
     - 2,730
     - 7.91%
     - 36.50%
     - 2.27%
     - 1,280, 640, 277, 533

Of the run's edges 28,808 lie outside any packet, most of them while the window fills before
the scheduler is enabled, so the mean duty is 7.93%. At the Liberty's 2.69 pJ a cycle, the eight SRAMs of a beam take
2.31 mW of clock power against 29.08 mW free-running. Plan, 'Power' derives the expected
levels from this: partition 35.2 mW against 48 mW, top 222.6 mW against 300 mW, and 43.6 and
272.7 mW if every edge were in a packet.

Fault run
---------

``make sram-duty-fault`` ties the enable of ``u_sram_a_gate`` to 1 in a copy of the RTL and
takes out ``sram_a_clock_only_on_access``. The bench still passed, and the count failed on
exactly the 24 SRAMs A. The summary also stopped on the good log without the line of beam 3,
bank 1.

::

    FAIL  beam 0 bank 0: SRAM A took 34498 gated pulses on 2745 enabled edges
    FAIL  beam 0 bank 1: SRAM A took 34498 gated pulses on 2730 enabled edges
    FAIL  sram duty: no line for beam 3 bank 1
    PASS  the duty count fails on SRAM A gates tied open, the summary on a missing bank line

Not run
-------

* Synthesis, layout and the sign-off power check of the gated design. The expected figures
  add the measured duty to the figures of runs S6 and S7, and rest on the abstract,
  typical-only SRAM model, so they are estimates.
* The duty on the gate-level netlist, and runs other than ``workload``.
* A run with packets that leave beams out of their masks. No edge of this run falls in such
  a packet.
* The fault with ``sram_a_clock_only_on_access`` left in, which would stop the run at the
  first gated pulse without an access.
