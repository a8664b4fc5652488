G1: both levels laid out with the SRAMs' clock gates
====================================================

Commit 5b12bd8 clocks each SRAM through a gate of its own (Plan, 'Power'). Both levels were
rebuilt from synthesis in their released outlines, at six threads, and the layouts of this run
are those that runs S10, S11 and F6 signed off.

SRAM clock gates
----------------

The RTL's gate is ICGx1. The SRAM's clock pin takes 25 fF, where the kit's ICGx1 gives 268 ps
of rising slew at SS (rising transition table at 40 ps of input slew and 23 fF), so the clock
pin slew limit could not be met from it. The floorplan swaps each SRAM's gate for
ICGx8DC_ASAP7_75t_L (38 ps at SS and 25 ps at TT into 23 fF, 35 ps of delay at SS) and holds it
on the first free sites of the pin's row beside the pin face::

    floorplan: g_bank\[0\].u_bank.u_sram_a_gate.u_cell as ICGx8DC_ASAP7_75t_L at (18.954, 219.780), 1.44 um from its SRAM's clock pin
    floorplan: g_bank\[0\].u_bank.u_sram_b_gate.u_cell as ICGx8DC_ASAP7_75t_L at (63.558, 219.780), 4.03 um from its SRAM's clock pin

Release 1.0 took the SRAMs off the clock for the tree and then hung each clock pin on a BUFx4
beside the nearest register leaf's driver. With the gates that step would have cut the SRAMs
from their gates, so the tree stage now takes the gates off instead, and feeds each gate from
the input net of the nearest ungated leaf driver. The gate so takes the buffer's place and adds
no stage to the SRAM's clock::

    cts: g_bank\[3\].u_bank.u_sram_a_gate.u_cell/CLK on the input of clknet_leaf_48_clk's driver, 34.7 um away
    cts: g_bank\[0\].u_bank.u_sram_b_gate.u_cell/CLK on the input of clknet_leaf_60_clk's driver, 5.8 um away

A first attempt placed the gate at the pin with a dont-touch mark, which the tree stage cannot
disconnect (ODB-0370), so the mark was dropped; ``make sram-paths`` checks the gate cell on the
final layout instead.

``make sram-paths`` on the final partition, extracted parasitics::

    sram: registers at slow: mean clock arrival 251.0 ps over 6918 flops
    sram: g_bank[1].u_bank.u_sram_a.u_macro | 278.2 (+27.2), 167.4 (+11.9) | 21.1 | 11.5
    sram: g_bank[3].u_bank.u_sram_b.u_macro | 262.0 (+11.0), 160.2 (+4.7) | 37.7 | 8.6
    sram: hold buffers: 1611
    sram: PASS

The columns are the clock arrival at SS and FF with its offset from the registers' mean, the
worst read path out of the SRAM at SS and the worst hold into its inputs at FF. Every SRAM is
clocked 11 to 27 ps after the registers' mean at SS, every read path has 21.1 ps or more and
every SRAM input 8.2 ps or more. The same report on the placed partition (placement estimates)
read -0.7 ps of hold into one SRAM's inputs, which the repairs after global routing closed.

.. list-table:: Partition before and after the gates
   :header-rows: 1

   * - Figure
     - Release 1.0 (flow log of run S9)
     - Release 1.1 (this run)
   * - Setup before repair after the tree, SS (ps)
     - -47.3
     - -21.2
   * - Hold before repair after the tree, FF (ps)
     - -34.5, TNS -12,515
     - -29.2, TNS -7,220
   * - Hold buffers in the final partition
     - 2,399 (its final netlist)
     - 1,611
   * - After the ECO stage: setup / hold (ps)
     - +11.7 / +8.1
     - +16.3 / +8.1
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0

The partition came out with the same figures at eight and at six threads. A GDS file also
holds the dates on which it was written, so its checksum changes from run to run; compared
record by record, the GDS files of runs S12 (six threads) and CI7 (four threads) differ in
those dates alone (``runs/s12_release.rst``).

The top's broadcast
-------------------

The top, rebuilt against the new partition's views, missed setup by 41.7 ps after repair at
global route, and its route stage refused to route (floor -37 ps)::

    groute: wns -41.7 ps, tns -117 ps, cells 43658, cell area 6574.5 um2, utilization 88.75%
    Error: route.tcl, 14 global route misses setup by -45.0 ps, beyond -37 ps: not routed

The worst path ran from the replica broadcast's strip register ``strip_rep_data[11]`` at
x = 35 um to partition 5's stage at x = 454 um, one clock cycle, through eight BUFx2 and BUFx3
repeaters about 55 um apart with 60 to 100 ps of slew, mostly on M2 and M3. The same registers
stand in the same places as in release 1.0, where the path had 104 ps of slack on placement
estimates against 88 ps now. The repair's own note gave the reason::

    [INFO RSZ-9933] Room was not short (9976 um^2 free, 154.9 % of the cells): further steps gained
    less than they cost (rows marked x). At this slack 1 % of the period is worth 1.9 % of area.

The partitions fix the top's outline, so its cell area costs nothing, and the top's repairs now
may spend 20% of area on 1% of the period (commits 2687a22 and b34a4bd)::

    groute: wns 6.1 ps, tns 0 ps, cells 43665, cell area 6718.4 um2, utilization 88.85%
    route: wns 31.3 ps, tns 0 ps, cells 43665, cell area 6718.4 um2, utilization 88.85%
    eco: wns 31.3 ps, tns 0 ps, cells 43936, cell area 6733.7 um2, utilization 88.86%
    eco: hold wns 10.1 ps, tns 0 ps

The top's cell area grew by 2.4% (6,533.7 to 6,690.2 um2 as sign-off counts it). The partition
was not given the same setting, because its area sets its outline at 66%.

Not run
-------

* The top's route stage without the new setting, with the floor lowered, which might have been
  closed by the ECO stage as in release 1.0.
* The report of ``make sram-paths`` on the release 1.0 partition, whose databases were rebuilt
  before the script existed. Its hold-buffer count comes from its final netlist.
