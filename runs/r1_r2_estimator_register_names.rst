R1 and R2: the joint estimator's registers in the register check
================================================================

Run S3's register check paired none of the joint estimator's ``mantissa``,
``doppler_product`` and ``scale_q`` to ``scale_qqq`` registers, and the estimator was then
listed under ``[[retimed]]``, so that S4 and S5 passed with what those registers feed left to
random runs. R1 and R2 look for the cause, fix it and take the entry out.

R1 ran the register check alone (``signoff run --only rtl``, two threads) on a DEF written from
the top's synthesized netlist, with a copy of ``signoff/sic_top.toml`` that points there and
has no ``[[retimed]]`` entry. The check takes 4 to 5 minutes this way, against 15 minutes in a
whole run. On the netlist of commit 99008d2 it gives S3's failure again::

    FAIL  rtl          5 of 6 items passed, 298 s
            fail registers: 241 of 7723 registers' next states differ from the RTL
            note: 333 registers of the RTL have no partner: u_joint_estimator.doppler_product[1][94], ...
            note: 333 registers of the final netlist have no partner: u_joint_estimator.doppler_product[0][0][0], ...

The registers are unpacked arrays. The check's reader of the RTL names an array of two
dimensions by its first index and one bit count over the rest (``mantissa[1][0]`` to
``mantissa[1][47]``), and a one-dimensional array that the RTL assigns whole by one bit count
over the array (``scale_q[0]`` to ``scale_q[14]``). Synthesis names both by element
(``mantissa[1][3][11]``, ``scale_q[2][4]``). The other failing registers (``pair_i``,
``pair_q``, ``amplitude_low``, ``amplitude_high`` and the amplitude multipliers' low rows)
are fed by these.

Two other namings of array bits in synthesis were tried first, with the results in
``tools/README.rst``. One of them made the register check pass, but it renamed 3,239 of the
top's 8,055 registers, and the layout is not the same under other names: the placed setup
slack went from +0.8 ps to -6.3 ps on the ``mantissa`` to ``doppler_product`` path, which the
placed slack check fails (the routed layout met, at +4.6 ps), and the proof of the netlist
needed a reference named the same way. That setting was therefore not kept.

The fix is in the RTL instead. In ``joint_estimator`` the mantissas and products are arrays of
eight elements indexed by side * 4 + word, and the three scale delays are written element by
element in the loop that already writes ``amplitude_a``. Only the 288 bits of ``mantissa`` and
``doppler_product`` change their names in the netlist, and with that renaming the netlist is
the one of commit 99008d2, byte for byte. The register check then pairs every register::

    PASS  rtl          7 of 7 items passed, 227 s
            note: not a full proof: 374 of 25596 compare points rest on 20000 random cycles

R2 rebuilt the top from synthesis to GDS on the partition layout and views that run S4
checked, and ran the register check with ``signoff/sic_top.toml`` itself, now without the
``[[retimed]]`` entry, on the final DEF. Every stage gave the figures of S4 and S5, and the
check passed::

    eco: wns 3.6 ps, tns 0 ps, cells 43545, cell area 6528.9 um2, utilization 88.72%
    eco: hold wns 9.4 ps, tns 0 ps
    PASS  rtl          7 of 7 items passed, 223 s
            registers pass: 7685 of 8056 registers' next states proved equal to the RTL
            note: not a full proof: 371 of 25596 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (``[[retimed]]``)
     - R2
   * - Cells and registers at synthesis
     - 34,935 and 8,055
     - 34,935 and 8,055
   * - Registers with a partner
     - 8,043
     - 8,055
   * - Next states proved
     - 7,712 of 8,128
     - 7,685 of 8,056
   * - Compare points on random cycles
     - 416 of 25,644
     - 371 of 25,596
   * - Placed setup slack
     - +0.8 ps
     - +0.8 ps
   * - Setup and hold after the ECO stage
     - +3.6 ps, +9.4 ps
     - +3.6 ps, +9.4 ps

The points left to random cycles are the multipliers' rows and products, the scale delays,
the shared multiplier's operands and the replica energy's cross terms. The top's bench passed
its 14 items (``bench_packet_cycles`` 568), the four-state reset run passed, and the proofs of
the synthesized and of the final netlist with the RTL passed. Mutants, the gate-level runs,
flat timing and the other sign-off checks were not run.
