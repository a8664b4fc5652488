F5: flat timing on the final layouts, both modes
================================================

``make flat`` on the final layouts of both levels (commit a195af4's flow and RTL: hold repair
only where it misses, partition stages under their partitions, the latency with the pin's slew,
spare cells). The partition's netlist and parasitics are read once for each of the six
instances, one mode and corner a session.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode
     - Scope
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - whole design
     - +4.7
     - +20.7
     - +164.2
     - +8.1
   * - func
     - worst instance
     - +6.7 (four instances)
     - +23.9
     - +164.2 (``u_beam_0``)
     - +8.1
   * - shift
     - whole design
     - +364.7
     - -21.3
     - +432.0
     - -12.3
   * - shift
     - worst instance
     - +2,615.3 (``u_beam_3``)
     - +23.9
     - +2,792.9 (``u_beam_0``)
     - +8.1

Functional mode meets in every instance. The worst setup path, +4.7 ps, runs inside the top
from the correlation collector to the joint estimator.

Shift mode misses hold at one endpoint, the forwarded clock ``axi_clk_out``, which is plain data
in this mode. Its minimum delay counts from the register that the chip-wide mean picks, a
register of ``u_beam_2`` clocked at 458.4 ps (late) at SS, while the forwarded clock leaves at
432.2 ps. The top's own sign-off counts the same delay from one of the top's registers and
meets by +20.2 ps (run S7). The two misses stand in ``signoff/pending``. Every partition path
of the mode meets.

Budget use: nine of the twelve port groups are within their budgets in every instance. The
three north groups that are not are in run P16 with their causes, and listed.

Views against flat (``build/flat/views_against_flat.rst``): the top timed with the partitions
by their routed views agrees with flat timing within 2.7 ps on every group whose other end is
a top register (``rep_*``, ``cmd_*``, ``corr_*``, ``win_*``, ``stat_*``, ``rst_n``). On the
groups whose other end is a top pin the two differ by 4 to 23 ps, in both directions, because
the two sessions count the top's port delays from different registers: the views session from
a top register, flat timing from one inside a partition. The inputs are 5.4 ps worse in flat
timing in every instance. The outputs are 17.6 ps better with the views in ``u_beam_0`` to
``u_beam_2`` and 18.3 ps worse in ``u_beam_3``, whose clock path the flat reference shares.
The views themselves carry the right clock-to-output and constraint arcs at each corner (run
F4). Their latency file was the one defect found, and the final flow takes it with the pin's
slew (run P16).

Not run: flat timing at TT.
