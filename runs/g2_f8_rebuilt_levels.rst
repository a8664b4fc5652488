G2 and F8: both levels rebuilt for release 1.3
==============================================

Release 1.3 takes BEAM_DISABLE into the RTL and rebuilds both levels: the partition from its
floorplan on (its RTL and synthesis are those of release 1.1), the top from synthesis. Run G2
is the flow of commit 37f07ed at four threads, whose flow and RTL later commits keep, with
every stage's database kept; run F8 is ``make flat`` on its final layouts.

SRAM gates off the register leaves
----------------------------------

Run K3 traced release 1.1's partition skew (40.3 ps at SS) to the eight SRAM gates on the
input nets of leaf buffers. The tree stage now gives each gate a BUFx4 of its own, beside the
tree buffer one level above the leaf's input (Plan, 'Clocks, resets and modes')::

    cts: g_bank\[3\].u_bank.u_sram_a_gate.u_cell/CLK fed from clknet_leaf_19_clk by its own BUFx4_ASAP7_75t_L beside clkbuf_5_17__f_clk, nearest leaf clknet_leaf_48_clk 34.7 um away
    cts: g_bank\[0\].u_bank.u_sram_a_gate.u_cell/CLK fed from clknet_4_0_0_clk by its own BUFx4_ASAP7_75t_L beside clkbuf_5_30__f_clk, nearest leaf clknet_leaf_61_clk 10.2 um away

A first run named the new nets after the gates, whose names hold escaped brackets; sign-off's
extraction then stopped on a syntax error in its SPEF (``STA-1670``). The buffers and nets are
now ``sram_gate_buffer_N`` and ``sram_gate_clock_N``.

``make sram-paths`` on the final partition::

    sram: registers at slow: mean clock arrival 250.4 ps over 6918 flops
    sram: g_bank[1].u_bank.u_sram_a.u_macro | 271.0 (+20.7), 162.9 (+7.9) | 27.6 | 11.7
    sram: g_bank[0].u_bank.u_sram_b.u_macro | 264.1 (+13.7), 161.4 (+6.4) | 23.3 | 9.2
    sram: g_bank[3].u_bank.u_sram_b.u_macro | 259.0 (+8.7), 158.4 (+3.5) | 32.6 | 8.3
    sram: hold buffers: 1729
    sram: PASS

Sign-off's timing of the final partition (``--only timing``) read a register skew of 16.1 ps
at SS and a port skew of 7.6 ps. Its worst setup path (+7.4 ps) is now the scan input of
chain 6 in functional mode, through three hold buffers into ``u_pass_control``, counted from
a reference register behind the phase ramp's gate; release 1.1 had the same kind of path at
+22.3 ps and its worst in lane 0's rotator (+21.7 ps). The 118 more hold buffers than in
release 1.1 were not traced to their endpoints.

The top
-------

The top was synthesized from the new RTL against the new partition's views. Its tree
stage added no delay buffer in front of the partitions' clock pins, because the partitions'
registers already lay within half a step of their aim (399.2 ps against the top's 400.3 ps
less 10 ps; release 1.1 took one buffer each)::

    cts: u_beam_0/clk 0 delay buffers, pin 152.9 -> 152.9 ps, registers 399.2 ps against the top's 400.3 ps

The first route of the top met the flow's timing, but sign-off's electrical check failed on
four pins after the inverter of ``test_mode`` (392.7 ps of slew against 320 ps at SS). The
port is held constant in both modes, so the layout tool's repair left its nets out; a
session with ``test_mode`` free showed the same four pins. The repair at global route now
runs with ``test_mode`` free, as it does with ``scan_en``, and the check passes.

``make disable-paths`` on the placed top (ideal clocks) and on the final one::

    disable: mask setup at slow: 180.4 ps, u_register_file.beam_disable_q[1]$_DFFE_PP_/QN to u_scheduler.current_mask_q[1]$_DFFE_PP_/D
    disable: hold setup at slow: 154.0 ps, u_scheduler.state_q[2]$_DFFE_PP_/QN to u_scheduler.start_ready_q$_DFF_P_/D
    disable: read_back setup at slow: 421.2 ps, u_register_file.beam_disable_q[0]$_DFFE_PP_/QN to u_axi_lite_slave.rdata_q[0]$_DFFE_PP_/D
    disable: mask setup at slow: 82.8 ps, u_register_file.beam_disable_q[5]$_DFFE_PP_/QN to u_scheduler.current_mask_q[5]$_DFFE_PP_/D

No BEAM_DISABLE path needed a fix. The spare stage placed 40 groups, 28 on the grid and four
in each control unit (``spares: 40 groups (28 on the grid), 600 cells, 65.9 um2``), and
``make spares`` finds all 520 spare gates and flops unused.

Flat timing
-----------

``make flat`` (run F8) with both levels' final netlists and parasitics::

    flat: func slow setup wns 10.0 ps (u_beam_2/g_lane[2].u_rotator.g_stage[2].g_register.x_q[0]$_DFF_P_/QN to ...y_q[15]$_DFF_P_/D)
    flat: func fast hold wns 8.1 ps (u_beam_1/g_correlator[2].u_correlator.replica_i_two_q[2]$_DFF_P_/QN to ...result_q[89]$_DFF_P_/SI)
    flat: shift slow hold wns 23.5 ps
    flat: shift fast hold wns 8.1 ps
    OPEN  budget_use_func_beam_in_inputs: 438.3 ps of 400 ps (u_beam_0), listed in signoff/pending
    OPEN  budget_use_func_res_out_inputs: 360.7 ps of 330 ps (u_beam_5), listed in signoff/pending
    OPEN  budget_use_func_res_out_outputs: 345.3 ps of 330 ps (u_beam_2), listed in signoff/pending

The beam outputs are back within their budget (397.4 of 400 ps), so their pending row went;
the first flat run failed on it, listed but not over. The other eight groups stay within
theirs. In the views-against-flat table the strip groups differ by at most 2.1 ps in one
instance, and the north and scan outputs by up to 30.3 ps, as in release 1.1 (29.8 ps).

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (G2, F8)
   * - Partition skew at SS, sign-off
     - 40.3 ps (S10)
     - 16.1 ps
   * - Partition clock at its registers, SS / FF
     - 253.0 / 158.3 ps (S10)
     - 257.6 / 162.3 ps
   * - Partition setup / hold, sign-off
     - +21.7 / +3.7 ps (S10)
     - +7.4 / +4.3 ps
   * - Top setup / hold, sign-off
     - +35.8 / +7.0 ps (S13)
     - +28.7 / +7.8 ps
   * - Hold buffers, partition / top
     - 1,611 / 2,081
     - 1,729 / 2,146
   * - Flat functional setup at SS / hold at FF
     - +15.3 / +8.1 ps (F7)
     - +10.0 / +8.1 ps
   * - Flat shift hold at SS / FF
     - +17.4 / +8.1 ps (F7)
     - +23.5 / +8.1 ps
   * - North groups: beam in, beam out, residual in, residual out
     - 450.4, 402.6, 385.9, 344.6 ps (F7)
     - 438.3, 397.4, 360.7, 345.3 ps

The residual outputs are 0.7 ps over their release 1.2 figure, within the 2 ps allowed. Not
run here: TT flat timing, the fallback of an ungated SRAM, and a trace of the new hold
buffers.
