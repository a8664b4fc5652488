K3: where the partition's clock skew comes from
===============================================

Run S10 read the partition's clock skew as 40.3 ps at SS, against 24.7 ps in release 1.0 (run
S6), and ``runs/s10_s11_gated_signoff.rst`` left the cause untraced. K3 reads it from run S12's
files: the sign-off command's clock arrival at each register clock pin (the ``sink`` rows of its
timing table at each corner, functional mode) and, from the final partition database of the
same run, the clock net at each register's clock pin and the net that drives that net's buffer.
The sign-off figure is the latest arrival less the earliest over the 6,918 register clock pins;
the eight SRAM clock pins are not among them.

Cause
-----

All 88 registers that arrive after 265 ps at SS sit on eight leaf nets, and those are exactly
the eight leaves whose buffers' input nets carry an SRAM clock gate, which the clock tree stage
hangs there after the tree is balanced (design review, finding 29)::

    gate g_bank[0].u_bank.u_sram_a_gate.u_cell on clknet_5_30__f_clk  -> leaf clknet_leaf_61_clk, 16 registers
    gate g_bank[0].u_bank.u_sram_b_gate.u_cell on clknet_5_29__f_clk  -> leaf clknet_leaf_60_clk, 14
    gate g_bank[1].u_bank.u_sram_a_gate.u_cell on clknet_5_27__f_clk  -> leaf clknet_leaf_58_clk, 10
    gate g_bank[1].u_bank.u_sram_b_gate.u_cell on clknet_5_26__f_clk  -> leaf clknet_leaf_57_clk,  3
    gate g_bank[2].u_bank.u_sram_a_gate.u_cell on clknet_5_22__f_clk  -> leaf clknet_leaf_53_clk,  4
    gate g_bank[2].u_bank.u_sram_b_gate.u_cell on clknet_5_21__f_clk  -> leaf clknet_leaf_52_clk, 16
    gate g_bank[3].u_bank.u_sram_a_gate.u_cell on clknet_5_17__f_clk  -> leaf clknet_leaf_48_clk,  7
    gate g_bank[3].u_bank.u_sram_b_gate.u_cell on clknet_5_18__f_clk  -> leaf clknet_leaf_49_clk, 18

Each of those nets is a BUFx4 driving one leaf buffer (BUFx8, BUFx4 for ``clknet_leaf_57_clk``)
and one gate. The gate's clock pin takes 5.75 fF in the kit's SS Liberty, seven times a BUFx8's
0.82 fF, and up to 35 um of wire comes with it (run G1), so the leaf buffer's input edge is slower and every register below
it is late. The arrivals in ps, by corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - All 6,918 registers: range (skew)
     - 88 registers on the eight leaves: range, mean
     - 6,830 others: range (spread), mean
   * - SS
     - 246.9 to 287.2 (40.3)
     - 265.9 to 287.2, 271.8
     - 246.9 to 263.3 (16.5), 252.8
   * - TT
     - 186.2 to 214.4 (28.2)
     - 201.3 to 214.4, 205.1
     - 186.2 to 201.4 (15.2), 191.8
   * - FF
     - 152.0 to 173.5 (21.6)
     - 165.1 to 173.5, 167.7
     - 152.0 to 166.5 (14.5), 158.2

Without those eight leaves the partition's registers span 16.5 ps at SS. Of the 88 late
registers, 26 are spare flops, 36 are address and control registers of the banks (mostly banks
2 and 3), and 26 belong to ``u_beam_ingest``: 14 bits of the ``res_out_data`` port register, its
window count and two state bits. The latest at SS are the spare flops ``spare_bank_1``, ``spare_grid_3_7`` and
``spare_grid_2_7`` and ``g_bank[0].u_bank.saturated_q`` (287.2 to 286.3 ps).

What it costs
-------------

Sign-off's clocks check passes at every corner, and setup and hold meet (S10, S12). The worst
hold path of the partition at FF (+3.7 ps) runs from ``g_bank[3].u_bank.result_q[60]`` into SRAM
A of bank 3, whose clock the gate delays; its worst setup path at SS (+21.7 ps) lies in lane 0's
rotator, away from these leaves. The port registers' spread, which the top's budgets read, is
within 18.9 ps of the mean at SS (sign-off's port skew).

The own clock report (``make clock-report``) counts 6,926 pins, the eight SRAM clock pins with
the registers, on the flow's extraction: 244.0 to 287.0 ps at SS in S12. Its latest pin agrees
with sign-off's latest register. Release 1.0's own range (240.1 to 305.1 ps) was not read again
here, so why it was wider than sign-off's 24.7 ps then is still not traced.

A remedy, not tried: drive each gate from a small buffer of its own on the leaf's input net, as
release 1.0 drove each SRAM's clock pin, so that the leaf buffer's input sees a BUFx2's pin
(0.52 fF) and a short wire; or hang the gates before the tree is balanced, so that the tree
builder counts their load. Either changes the layouts and belongs to a later release.

How the figures were read
-------------------------

The arrivals are the ``sink`` rows of ``build/signoff/sic_beam/timing/func/CORNER/sta.tsv`` of
run S12. The leaf of each register is the net on its ``CLK`` pin in
``build/sic_beam/final.odb`` of run S12, read in a layout-tool session (odb: ``findInst``,
``findITerm CLK``, ``getNet``), and the gates' nets likewise from each gate's ``CLK`` pin; the
88 late registers and the 88 registers on the eight leaves are the same set. Capacitances are
the ``capacitance`` of pin ``CLK`` of ICGx8DC and pin ``A`` of BUFx8 and BUFx2 in the kit's LVT
SS Liberty. No script of this analysis is committed; it changes no layout or check.
