E1: the beam-disable ECO on the routed top of release 1.1
==========================================================

Run E1 is the ECO stage of release 1.2 (``make eco-top``, ``flow/eco_beam_disable.tcl``) on
``build/sic_top/final.odb`` of release 1.1, rebuilt by the frozen flow of commit 4cfe7dc's
scripts. Each attempt below read the new paths at global route and after detailed route, at the
slow corner on extracted parasitics, from ``reports/eco_new_paths.txt`` and
``reports/eco_new_hold_paths.txt``. The stage takes about 25 seconds at eight threads, most of
it in the incremental detailed route.

Attempts
--------

The first mapping took each spare by its kind, the nearest free one to the first read data
register, and drove the read select, the write enable and the hold select (seven loads each)
from NAND2x1 and NOR2x1 spares. Those nets had 20 to 28 fF of wire across five groups, with
slews of 250 to 350 ps, and the reset came through the register file's own combined access and
reset net (26 loads, 101 ps). Setup missed by 428.8 ps::

   7   28.0  356.0  160.6 1002.7 ^ spare_scheduler_NAND2x1_1/Y (NAND2x1_ASAP7_75t_L)
   7   20.1  263.3  193.2 1195.9 v spare_scheduler_NOR2x1_1/Y (NOR2x1_ASAP7_75t_L)
   6   19.8  286.2  173.9 1369.7 ^ spare_scheduler_NOR2x1_0/Y (NOR2x1_ASAP7_75t_L)

Each register bit then took one whole group near the read data registers, the access and the
reset came from the registers and the reset tree's first net, the address met them in the last
two gates, and BUFx4 spares drove the selects. That left two faults of the form itself:

* With the disabled beams cleared as the head was copied, the empty-mask check had to read the
  queue's head. The head multiplexer's AND5 reaches the check at 1,041 ps against 1,100 ps
  required, and the check's AND4 and AO32 missed by 58.3 ps. The form changed to clearing the
  mask at its uses (Plan, 'Beam disable'), which leaves the check as it was.
* The OR of the read-back in front of the read data register missed by 36 ps behind the read
  multiplexer's AO32. The read-back moved behind the register, with a select flop.

With the mask at its uses, each disabled bit's QN drove a wire of 60 to 90 um to the scheduler
(195 ps), missing by 136.5 ps. An INVx4 of each bit now drives that wire, and the mask gate is
a NOR2 that takes over the net of the inverter that made the mask from the register's QN. A
BUFx2 beside each new flop drives its scan wire, because the QN with the scan wire on it was
201 ps. That closed the change at +23.2 ps.

The review of that form found that a beam enabled in the two cycles before a start joined the
packet unchecked (design review, row 43). The start hold closed it. Its first form, a tree that
tells whether the write clears a set bit, stood in groups that the decode had used up and missed
by 140.6 ps, and a tree of the bits that are set, placed at the middle, by 72.2 ps. Placed
beside the start register, with a BUFx4 of its own for the write enable, an AOI21 for the hold
and an AO22 for the AND into the start register, it met at +17.1 ps. Sign-off's slew check on
that layout then found the read-back select's QN at 452 ps on the six OR gates, against the
SDC's 320 ps, and a tree NOR2 at 350 ps. The select got its group's BUFx4, and the hold's cells
were taken from the groups nearest the start register that hold them.

Final layout
------------

::

   eco_start: wns 31.3 ps, tns 0 ps, cells 43936, cell area 6733.7 um2, utilization 88.86%
   eco_start: hold wns 10.1 ps, tns 0 ps
   eco: 75 spares used, 8 of them flops
   eco: scan chain 1 gains the flops between u_register_file.counter_q\[4\]\[8\]$_DFFE_PP_ and u_register_file.beam_param_q\[1\]\[2\]$_DFFE_PP_
   eco: global route of 139 nets
   eco_groute: wns 12.8 ps, tns 0 ps, cells 43936, cell area 6733.7 um2, utilization 88.86%
   eco_groute: hold wns 4.5 ps, tns 0 ps
   eco: wns 23.7 ps, tns 0 ps, cells 43936, cell area 6733.7 um2, utilization 88.86%
   eco: hold wns 9.9 ps, tns 0 ps
   eco: drc violations 0
   eco: unrouted nets 0

The least slack of the change is +23.7 ps, from ``candidate_mask_q[3]`` through the mask NOR2 to
``cmd_valid_q[3]``, whose existing AND2x4 and AO21 take 300 ps. The start hold keeps +36.5 ps,
the new flops' inputs +38.6 ps, and the read-back into the AXI slave's read data register
+274.0 ps. Hold through the new cells is at least +29.4 ps at the fast corner, on the scan link
into the first new flop. The layout tool's report of the final layout has no slew or
capacitance violation. The cell count and area are those of release 1.1, because the spares
were counted there.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup at SS
     - Hold at FF
   * - 1
     - spares by kind, x1 drivers on the selects
     - -428.8 ps
     - +10.0 ps
   * - 2
     - whole groups, early access and reset, buffered selects
     - -58.3 ps
     - +9.8 ps
   * - 3
     - mask cleared at its uses, read-back behind its register
     - -136.5 ps
     - +9.7 ps
   * - 4
     - INVx4 to the scheduler, mask NOR2 in place of the inverter
     - -16.5 ps
     - +9.6 ps
   * - 5
     - BUFx2 scan links
     - +23.2 ps
     - +8.8 ps
   * - 6
     - start hold beside the start register
     - +17.1 ps
     - +10.1 ps
   * - 7
     - buffered read-back select, hold cells in the nearest groups that hold them (final)
     - +23.7 ps
     - +9.9 ps

The equivalence proof of the final netlist with the patched RTL (``make eco-equivalence``)
found no difference in about half a minute, with the stages of both syntheses as hints. With
the patched synthesis's stages alone, the proof of an earlier layout was still searching after
1,140 seconds, and it was stopped. The scan shift through all 52 chains passes on the ECO's
netlist (chain 1 now 2,022 flops), and the four-state reset run passes on the patched RTL.

Flat timing (run F7)
--------------------

``make eco-flat`` timed the ECO top with its six partitions as ``make flat`` times release 1.1,
in ``build/flat_eco``. Every instance meets in both modes at SS and FF, with the figures of run
F6: functional setup +15.3 ps at SS (+16.2 ps in ``u_beam_4``), hold +8.1 ps at FF, and in shift
+17.4 ps hold at SS and +8.1 ps at FF. The partitions' mean clock arrivals lie between 412.9 and
417.2 ps at SS. The budget-use check passes every group but the four north groups that
``signoff/pending`` lists, each within 0.7 ps of its release 1.1 figure:

::

   OPEN  budget_use_func_beam_in_inputs: 450.4 ps of 400 ps (u_beam_0), listed in signoff/pending
   OPEN  budget_use_func_beam_in_outputs: 402.6 ps of 400 ps (u_beam_2), listed in signoff/pending
   OPEN  budget_use_func_res_out_inputs: 385.9 ps of 330 ps (u_beam_0), listed in signoff/pending
   OPEN  budget_use_func_res_out_outputs: 344.6 ps of 330 ps (u_beam_2), listed in signoff/pending

Flat timing at TT was not run, as in release 1.1.
