P10: partition clock tree and the SRAM clock pins
=================================================

The partition's tree is built on the detailed placement of P9, with the clock wires priced on M5
and a skew bound of 30 ps. The tree builder would give the eight SRAMs a macro tree of their own,
clocked well ahead of the registers, so their clock pins are taken off `clk` for the build and
joined afterwards to the nearest leaf of the register tree. After the tree the SDC is read again,
so that the port budgets count from the mean arrival, and the scan enable is left free during hold
repair, so that the chains' flop-to-flop paths get hold buffers as well.

The first run joined each SRAM to the nearest leaf of any kind. Two SRAMs then sat on leaves
behind the banks' clock gates (`clknet_0__007425_`, behind `u_result_gate`), which would stop
their clock whenever the gate closed. The stage now follows each leaf back through its buffers
and takes only those that reach the port without a gate. The nearest such leaf lies 15 to 59 um
from an SRAM, because the bank logic beside the SRAMs is mostly gated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Any leaf (rejected)
     - Ungated leaves
   * - Setup before repair
     - -35.0 ps
     - -61.7 ps
   * - Hold before repair
     - -29.0 ps
     - -69.9 ps
   * - Setup, hold after repair
     - +9.8 ps, +6.2 ps
     - -0.3 ps, +6.7 ps
   * - Cells after repair
     - 53,216
     - 54,412

The tree itself::

    [INFO CTS-0018]     Created 332 clock buffers.
    [INFO CTS-0901]  Latency 244.8 - 264.7 ps, skew 19.9 ps, largest slew at a register 37.0 ps, wire 11659 um
    [INFO RSZ-0032] Inserted 2872 hold buffers.

The worst path before repair is bank 1's SRAM A read into `result_q[26]` (-61.7 ps). That SRAM
hangs on the farthest leaf (59 um). Repair closed it, and hold at the fast corner ends at +6.7 ps
with the scan enable free. The 3,020 hold buffers are mostly on the chains and the SRAM inputs.
A buffer of its own for each SRAM, driven from an ungated branch beside it, would shorten that
wire. We have not tried it.

Not checked: sign-off's clock items (slew, port skew) on this tree.
