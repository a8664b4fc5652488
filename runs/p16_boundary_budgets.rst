P16: the top within the partition's port budgets
================================================

One set of port budgets has to fit the worst of the six instances. Run F3 showed that it did
not: in eight port groups the worst instance used more time outside the partition than the
budget left it, up to 524 ps against 330 ps on the ``res_out_*`` outputs. Flat timing still met
because the partition alone is timed more harshly than in place. The budgets stay as they were
rebudgeted once (run F1), so the top has to honour them. Each attempt below rebuilt both levels
from the floorplan in a work tree at four threads, and then ran flat timing at SS and FF
(``make flat-slow flat-fast``) and the budget-use check (``scripts/budget_use.py``) on the new
layouts.

The budget use is counted as the partition's own constraints count it. The partition puts an
input delay on the late clock arrival of its reference register and an output delay on the
early one, and it subtracts the 25 ps setup uncertainty itself. The time used outside is
therefore taken from the instance's mean late arrival for inputs, and from its mean early
arrival less the uncertainty for outputs. Counted from the midway arrival, as in F1 to F3, an
input read about 21 ps too high and an output about 46 ps too high.

Causes
------

* The layout tool's hold repair also pads ends that already meet the hold margin. At the
  top's global route it found 62 ends under the margin and inserted 1,851 buffers, and
  ``res_out_data[87]``, with 35.1 ps of hold slack before the repair, left it with four
  buffers and 78.8 ps. The repair after the tree and the ECO did the same (726 buffers for
  242 ends, 450 for 23). The padding sat on the partitions' ports: 197 hold buffers on 52
  ``res_out_data`` pins and 138 on 39 ``scan_out`` pins of the top, each chain up to 170 ps
  at SS.
* The placer pulled each partition's register stage towards the estimator and the strip's
  west end. Partition 0's return stage sat at x = 253 to 319 um, 170 um east of the
  partition, and partition 5's command stage spread from x = 204 to 445 um. The return
  groups then used 353 ps (``corr_*``) and 343 ps (``win_*``) against 250 ps.
* The partition's mean clock arrival, which the top's tree balances its registers to, was
  taken with an ideal edge at the partition's clock pin: 222.6 ps at SS, where flat timing
  finds 231 ps behind the top's delay buffer. The top's delay buffers also came in 28 ps
  steps, so five partitions ended 15 ps past their aim at SS, and about 25 ps at FF, where the
  top then padded the north inputs' hold.

Attempts
--------

1. Hold repair pads only the ends that miss its margin (a tool option set by
   ``tools/layout_hooks.tcl``), and each partition's stage is a placement group in a band
   of the strip under its partition (``flow/sic_top_macros.tcl``). The last repair keeps
   8 ps of hold in hand at the partition, where flat timing reads hold a few ps worse than
   alone.
2. The partition clock pins' delay cell is the LVT buffer, whose steps are finer, and each
   step after the first is judged by the delay that the last one added.
3. The partition's latency is taken with the top's delay cell driving its clock pin
   (``flow/views.tcl``), which gave 240.0 ps at SS, 9 ps over the in-place figure. The final
   flow sets the slew that the pin has in place at each corner instead (38, 27 and 21 ps,
   measured in flat timing on attempt 3), which gives 231.4 ps. The top's last repair keeps
   10 ps of hold in hand, because flat timing counts the top's port delays from the chip-wide
   mean, which lay about 9 ps ahead of the top's own.

Worst time used outside the partition at SS over the six instances, in ps, counted as above
(F3 recounted on its layouts):

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget
     - F3
     - Attempt 1
     - Attempt 2
     - Attempt 3
     - Final (F5)
   * - ``rep_*`` in
     - 350
     - 307
     - 298
     - 293
     - 279
     - 301
   * - ``cmd_*`` in
     - 420
     - 355
     - 279
     - 261
     - 283
     - 307
   * - ``corr_*`` out
     - 250
     - 307
     - 109
     - 85
     - 72
     - 69
   * - ``win_*`` out
     - 250
     - 297
     - 128
     - 92
     - 72
     - 66
   * - ``stat_*`` out
     - 370
     - 325
     - 100
     - 73
     - 54
     - 167
   * - ``beam_in_*`` in
     - 400
     - 464
     - 476
     - 446
     - 421
     - 434
   * - ``beam_in_*`` out
     - 400
     - 466
     - 417
     - 411
     - 399
     - 398
   * - ``res_out_*`` in
     - 330
     - 359
     - 396
     - 367
     - 331
     - 349
   * - ``res_out_*`` out
     - 330
     - 478
     - 368
     - 347
     - 345
     - 341
   * - ``rst_n`` in
     - 410
     - 398
     - 381
     - 361
     - 406
     - 372
   * - ``scan_in*`` in
     - 500
     - 495
     - 478
     - 458
     - 450
     - 447
   * - ``scan_out*`` out
     - 500
     - 527
     - 481
     - 472
     - 484
     - 487

The F3 and attempt-1 columns were measured with the midway mean and are shown here less 21 ps
for inputs and 46 ps for outputs, so they are estimates within a few ps. Attempts 2 and 3 were
measured with the counting above.

The final layouts (F5) add the spare cells (run P17), which lengthened both clock trees, and
take the partition's latency with the pin's slew in place, which put the partitions 13 to
22 ps ahead of the top's registers at SS by the tree's estimate, against the aim of 10 ps, in
steps of one delay buffer. The north inputs lost 13 to 18 ps against attempt 3 by it and the
north outputs gained, which the attempts had shown to trade one for the other.

The layouts of attempt 3: partition +5.1 ps setup and +8.1 ps hold after the ECO stage
(56,057 cells), top +26.4 ps and +6.1 ps (42,979 cells), both with no router violation.
Flat timing gave +4.4 ps setup at SS inside ``u_beam_1`` and +6.3 ps hold at FF, but
-2.8 ps of hold at SS from ``rep_last`` into the top's ``beam_last_q``. That was the reason
for the 10 ps hold margin at the top, which the final layouts carry.

What limits the north ports
---------------------------

Three groups stay over after three attempts, and in the final layouts: ``beam_in_*`` inputs
(434 ps of 400), ``res_out_*`` inputs (349 ps of 330) and ``res_out_*`` outputs (341 ps of
330). The time used outside at a north port is the top's port delay, the top's port buffer and
its wire, and the offset between the register that the top's port delays count from and the
instance's mean. The port buffers take 25 ps on the inputs and 35 to 45 ps on the outputs at
SS, where the budgets of the beam ports leave 30 ps. Flat timing counts the top's port delays
from the register nearest the chip-wide mean at every corner, and on these layouts that
register lies about 20 ps after the instances' mean at SS, which the inputs pay and the outputs
gain. Moving the partitions' clock moves time between the inputs and the outputs of the same
ports (attempts 2 and 3, and the final layouts), so it cannot bring both sides within budget.
A stronger port buffer was tried once on the top (BUFx4f for every port) and was dropped: it
changed the top's placement so much that its global route missed setup by 52 ps. The three
groups stand in ``signoff/pending`` with their figures from the final layouts.
