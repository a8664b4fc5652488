P15: closing both levels after the rebudget
===========================================

The rebudget of run F1 changed the partition's constraints, so both levels were built again
from synthesis. Four faults came up on the way, each fixed in the flow (commit cc3680a).

Partition outline. The changed constraints gave a slightly larger netlist (7,063.9 um2 of cells
against 7,030.0), and the outline script, which sized the core from the netlist, grew the die to
85.212 by 233.280 um. The outline is now fixed at the core of RTL freeze (83.052 by 230.850 um),
and the script only prints what the netlist would need::

    outline: the netlist needs a core of 83.160 x 231.120 um at 66%
    outline: cells 7063.9 um2, macros 5617.9 um2, core 83.052 x 230.850 um, die 85.104 x 233.010 um

Legalizing after repair. Detailed placement ended at -327 ps where repair had ended at +14.7 ps:
legalizing had pulled a repair inverter (INVx1 driving 37.5 fF) far from the loads of the
``win_count`` bus, which runs the partition's full height to ``pass_control``. The stage now
repairs once more on the legal placement::

    detail_legalized: wns -317.9 ps, tns -345 ps
    detail: wns 18.8 ps, tns 0 ps

SRAM clock pins. Sign-off's clock check failed in run S1 on 39 register clock pins with a slew of
94.7 ps at TT (limit 60 ps). The flow had hung two SRAM clock pins and 60 um of wire on one
register leaf (``clknet_leaf_23_clk``, 75 fF, 134.6 ps at SS). A first fix put a buffer for each
SRAM after the leaf; that clocked the SRAMs a buffer later, and the SRAM read paths into the bank
registers fell to -4.8 ps after the ECO. Each SRAM's buffer now sits beside the leaf's driver and
is fed from the leaf's input net, so the SRAMs are clocked at the level of the registers.

Top CORDIC adder. After the rebuild the top's worst path after the ECO was the vectoring CORDIC's
angle adder in the joint estimator, one 20-bit add of a constant a cycle built as a ripple of
full adders::

    u_joint_estimator.u_cordic.z_q[1][2] -> u_joint_estimator.u_cordic.z_q[2][19]   -16.6 ps

A second ECO round left it at -16.6 ps. The top's synthesis now aims 40 ps past the constraints'
setup uncertainty (65 ps in place of 25 ps, synthesis only); its estimate then misses by 61 ps,
and it builds 34,935 cells in place of 33,500. The RTL was left as it is.

.. list-table::
   :header-rows: 1

   * - Final layout
     - Before the fixes
     - After (commit cc3680a with 6437dd6's constraints)
   * - Partition setup, hold
     - +2.3 ps, +10.2 ps (buffer after the leaf)
     - +15.0 ps, +10.1 ps
   * - Partition cells
     - 58,200
     - 57,039
   * - Top setup, hold
     - -16.6 ps, +9.9 ps
     - +5.4 ps, +7.9 ps
   * - Top cells
     - 43,468
     - 43,200
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0

Other things tried and not kept: repair margins of 15 ps at the partition's global route and ECO
(its final setup fell to -4.8 ps), and a partition clock offset of 0 ps (the top's scan outputs
then missed by 7.7 ps).
