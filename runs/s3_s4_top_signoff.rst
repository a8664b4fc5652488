S3 and S4: whole sign-off runs of the top
=========================================

S3 was the first whole ``signoff run`` of ``sic_top``, after the partition's SIGNOFF PASS in run
S2 and on the top of commit 6437dd6's constraints (36 minutes at ``-j 6``). It failed six
checks::

    FAIL  structure    fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: desc_valid
    FAIL  slack        fail hold/shift/FF: -0.037901 ns, rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D; 49 of 17252 endpoints miss
    FAIL  crossings    fail other/rst_n: rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  ir           fail drop/VSS: 2.0123 % (at most 2), 14.1 mV at u_beam_0 (44.568, 148.01)
    FAIL  rtl          fail registers: 241 of 7723 registers' next states differ from the RTL

Causes and fixes (commits 2c90a8c and the one after it):

* The shift-mode hold misses were the AXI slave's input registers and the two reset
  synchronizers' first stages. The functional constraints time the AXI inputs on the forwarded
  clock and take hold off the resets, so the flow's hold repair never saw the shift mode's view.
  The shift constraints now treat the resets as asynchronous too, and a flow-only constraint
  file adds the AXI inputs' shift-mode hold to the flow's repair.
* Repair had removed ``desc_valid``'s port buffer. The top now keeps each net between a port and
  its one buffer. A first version kept the constant ``test_mode``'s port net as well, whose
  534 um then reached a slew of 2.7 ns; constant ports are left open to repair.
* Sign-off draws each partition's current at its centre. The top's M7 straps were moved from a
  10.8 um to a 5.4 um pitch and M8 and M9 from 21.6 um to 10.8 um.
* The 29 unread inputs (address bits 1:0, protection bits, write data above bit 19, strobe 3,
  reserved descriptor bits) are listed with their reason, and the interface now says how each
  is ignored.
* Synthesis names the joint estimator's two-dimensional registers by three indices, so the
  register check paired none of them; the module is listed under ``[[retimed]]``, covered by the
  equivalence proof of the final netlist. Runs R1 and R2 later found the cause, made the
  register arrays one-dimensional and took the entry out.
* The shift-mode reset crossing entry matched nothing, since shift mode is not searched, and
  was removed.

S4 repeated the whole run with ``--record`` on the rebuilt top (commit 55744fd's flow) and
ended with SIGNOFF PASS::

    figures: bench_packet_cycles=568 synth_cells=34929 die_area_um2=1.4317e+05 core_area_um2=1.4147e+05
      cell_area_um2=6485.4 wire_length_um=4.3153e+05 power_mw=382.01 period_ns=0.7407
      setup_slack_ns=0.01789 hold_slack_ns=0.006245 timed_endpoints=35111 exceptions=8
    SIGNOFF PASS sic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - S4
   * - Setup at SS, functional
     - +20.9 ps
     - +17.9 ps
   * - Hold, worst mode and corner
     - -49.9 ps (shift, SS)
     - +6.2 ps (shift, FF)
   * - Static IR drop, worst rail
     - 2.01% (VSS)
     - 0.82%
   * - Clock latency, skew, port skew
     - 413 ps, 15.1 ps, 5.7 ps
     - 416 ps, 19.2 ps, 7.7 ps
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - Placed cells of the top
     - 41,708
     - 42,053

The top is timed with the partitions by their Liberty views, as the command does; flat timing
of both levels is run F3. The run's notes say what it left out: the DRC deck ran on 292 of the
die's 1,458 windows, LVS traced metal to the cells' pins and did not look inside the
partitions, and 416 of 25,644 compare points of the register check rest on 20,000 random
cycles rather than a proof.
