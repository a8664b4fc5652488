A1 and A2: the partition's setup margin and its hold buffers
============================================================

The partition's setup slack at SS fell from +21.7 ps in release 1.1 (run S10) to +7.4 ps in
release 1.3 (run S17), while its clock skew fell from 40.3 to 16.1 ps, and its hold buffers
rose from 1,611 to 1,729. Runs A1 and A2 read both layouts to find out why. Nothing was
rebuilt for them.

Both runs are ``make NUM_CORES=1 setup-paths hold-buffers`` on commit dd9710c, once for each
layout, with ``READING_DB`` and ``READING_SPEF_DIR`` set to:

- release 1.3: the final partition of run G2's flow as rebuilt on commit 758f8e7, with the
  sign-off parasitics of run S17;
- release 1.1: the final partition as run S16 rebuilt it on commit 9dea135 (release 1.2 keeps
  the partition of 1.1, and S16's figures equal S10's), with S16's sign-off parasitics.

``setup-paths`` (A1) writes the worst path into each of the 3,000 worst endpoints at SS in
``func``. ``hold-buffers`` (A2) follows every chain of cells named ``hold*`` to the loads past
its last buffer and writes the worst hold path through each load at FF, with the scan enable
free as in the flow's repairs. ``scripts/setup_compare.py`` and ``scripts/hold_groups.py`` then
set the two layouts side by side. Each session took under 10 s at one thread. Both comparison
scripts were seen to stop on a file of the other kind and on a row with an unreadable slack.

The readings re-read the constraints after the parasitics, so the port budgets count from the
same mean arrival as in sign-off. Their slacks lie within 1 ps of sign-off's on the ten
endpoints that sign-off's setup reports list (for example 7.3 against 7.4 ps for the worst of
1.3). One endpoint of 1.1, ``g_lane[1].u_rotator.g_stage[1].g_register.g_angle.angle_q[10]``,
reads 20.2 ps here and lies above sign-off's 21.7 ps worst, so this reading is at least 1.5 ps
pessimistic there.

A1: the setup margin
--------------------

The twenty worst endpoints of release 1.3, with release 1.1's slack at the same endpoint and
the change of each part from 1.1 in brackets (ps, from ``setup_compare.py``)::

    endpoint                                              1.1    1.3   launch         capture        data           setup         hold buffers
    u_pass_control.request_address_q[1]/SI  (scan_in[6])  39.8    7.3  279.3 (+4.6)   235.9 (+4.1)   648.0 (+33.2)  17.0 (-1.1)   2 / 3
    u_pass_control.cmd_amplitude_q[10]/SI   (scan_in[3])  21.3   13.5  279.3 (+4.6)   239.8 (+4.7)   647.5 (+17.1)  15.2 (-9.2)   3 / 3
    g_lane[2].u_rotator.g_stage[3].y_q[15]/D              37.3   15.3  274.9 (+4.6)   231.3 (+4.2)   662.7 (+22.1)  22.6 (+0.0)   0 / 0
    g_lane[2].u_rotator.g_stage[3].y_q[13]/D              37.4   15.6  274.9 (+4.6)   231.4 (+4.3)   662.5 (+21.8)  22.6 (+0.1)   0 / 0
    g_lane[0].u_rotator.g_stage[4].y_q[8]/D               35.2   17.3  277.1 (+5.1)   232.3 (+4.3)   650.2 (+12.2)  23.1 (+5.4)   0 / 0
    g_lane[3].u_rotator.g_stage[4].y_q[16]/D              35.9   21.4  275.6 (+3.4)   231.9 (+3.8)   661.8 (+14.4)  17.6 (+0.8)   0 / 0
    g_lane[3].u_rotator.g_stage[4].y_q[8]/D               33.8   21.5  275.9 (+3.7)   232.2 (+3.6)   656.5 (+13.4)  22.8 (-0.8)   0 / 0
    g_bank[2].u_bank.result_q[10]/D         (SRAM read)   49.1   22.7  298.6 (+4.6)   230.6 (+3.8)   617.1 (+25.8)  33.4 (+0.1)   0 / 0
    g_lane[3].u_rotator.g_stage[4].y_q[15]/D              42.5   23.1  275.6 (+3.4)   232.2 (+3.7)   660.5 (+20.0)  17.6 (-0.0)   0 / 0
    g_lane[2].u_rotator.rotated[5]/D                      39.5   23.2  273.4 (+4.4)   233.3 (+4.8)   647.3 (+18.2)  24.8 (-1.1)   0 / 0
    g_lane[1].u_rotator.g_stage[5].x_q[17]/D              28.0   23.5  280.0 (+5.5)   233.2 (+4.7)   652.2 (+4.1)   17.1 (-0.1)   0 / 0
    g_lane[2].u_rotator.g_stage[3].y_q[11]/D              45.8   23.6  274.9 (+4.6)   231.4 (+4.3)   653.2 (+22.3)  23.9 (-0.0)   0 / 0
    g_lane[0].u_rotator.g_stage[4].y_q[14]/D              28.3   23.6  277.1 (+5.1)   231.9 (+4.5)   649.0 (+4.6)   17.6 (-0.1)   0 / 0
    g_lane[0].u_rotator.g_stage[5].y_q[11]/D              34.8   23.8  275.5 (+4.0)   232.0 (+4.0)   659.3 (+11.5)  18.0 (-0.1)   0 / 0
    g_lane[0].u_rotator.g_stage[5].y_q[12]/D              35.6   24.3  275.5 (+4.0)   231.8 (+4.1)   658.5 (+11.8)  18.2 (-0.1)   0 / 0
    g_lane[2].u_rotator.rotated[14]/D                     67.0   24.6  273.4 (+4.8)   232.7 (+4.4)   646.5 (+41.2)  23.7 (+1.3)   0 / 0
    g_lane[0].u_rotator.g_stage[5].y_q[13]/D              36.1   24.6  275.5 (+4.0)   231.8 (+4.1)   658.8 (+11.9)  17.5 (-0.1)   0 / 0
    g_bank[2].u_bank.result_q[11]/D         (SRAM read)   44.9   24.7  298.6 (+4.6)   230.6 (+3.8)   627.4 (+32.1)  21.1 (-12.3)  0 / 0
    g_lane[1].u_rotator.g_stage[1].y_q[14]/D              29.2   25.2  281.6 (+2.3)   234.1 (+5.5)   639.2 (+7.7)   23.6 (-0.0)   0 / 0
    g_lane[3].u_rotator.g_stage[4].y_q[14]/D              37.9   25.2  275.6 (+3.4)   232.3 (+3.7)   659.3 (+14.1)  16.7 (-0.9)   0 / 0

Launch is the clock arrival at the launching register (for a port, the mean arrival that its
input delay counts from), capture the arrival at the capturing register, and data the delay
from launch to the endpoint, clock-to-output included. The rotator stage names are shortened.

Over the 31 endpoints under 25 ps in either layout, the slack moved by these parts (mean, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Slack
     - Launch
     - Capture
     - Data
     - Setup time
     - Pessimism removed
   * - Scan input to SI
     - 2
     - -20.1
     - +4.6
     - +4.4
     - +25.1
     - -5.2
     - 0.0
   * - Rotator registers
     - 25
     - -5.0
     - +4.7
     - +4.3
     - +5.0
     - -0.1
     - +0.4
   * - SRAM read
     - 3
     - -14.4
     - +3.1
     - +3.5
     - +19.3
     - -4.1
     - +0.4
   * - Output port (``scan_out[2]``)
     - 1
     - +12.2
     - +4.8
     - +4.6
     - -18.8
     - 0.0
     - -6.4

The cause is neither a lost useful skew nor the SRAM gates' new feed. The whole tree arrives
about 4.5 ps later in 1.3 at both ends of every path, and launch less capture changed by under
1 ps on average. The SRAM read paths keep their clocks (launch +3.1, capture +3.5 ps) and their
worst endpoint is 22.7 ps against 23.7 ps in 1.1. The electrical repair at global route, which
runs with ``test_mode`` free since 1.3, inserted 3 buffers in 2 nets in both releases and none
on these paths.

The loss is in the data delay, in two parts:

- The worst endpoint, and the only one under 13 ps, is the functional-mode setup of the scan
  input ``scan_in[6]`` into ``u_pass_control.request_address_q[1]/SI``. The path is the port,
  its input buffer and the hold buffers that shift mode needs. In 1.1 it held two buffers from
  the clock tree stage, with +5.9 ps of hold at FF and +39.8 ps of setup at SS. In 1.3 it held
  two from that stage as well, with the same skew, and the ECO stage, which repairs every end
  under 8 ps of hold in the flow's reading after routing, added a third (``hold10676``, 30.1 ps
  at SS), as it had not in 1.1. Hold at FF rose to +17.3 ps and setup fell to +7.3 ps. The hold
  repairs run with the scan enable free and keep no setup margin (``-setup_margin`` is left at
  its default of 0), so one buffer may take a path's setup close to 0 in the flow's view.
- The rotator's 25 near-critical endpoints lost 5.0 ps of data delay on average, from +4.1 to
  +22 ps on the worst of 1.3, while the worst endpoints of 1.1 gained up to 30 ps. The logic is
  the same, so this is the placement and sizing of a new run, not a trend: the setup repair at
  the tree stage resized 16,122 cells in 1.1 (12,265 Vt swaps) and 5,792 in 1.3 (4,462), and the
  two netlists end with nearly the same Vt mix (42,922 and 43,429 LVT cells). Without the two
  scan paths, 1.3's worst setup endpoint would be 15.3 ps, 4.9 ps under 1.1's 20.2.

Fix for the next all-layer release: every hold repair of the partition (clock tree stage,
global route and the ECO stage) is given a setup margin with ``repair_timing -hold
-setup_margin``, for example 15 ps, so that no hold buffer takes a path's setup under it. The
1.1 layout shows that the scan path closes hold with two buffers. Whether the repair keeps to
the margin on this path is to be read at that release's first global route. Plan, 'Hold
repair', gives the change. The layouts are not rebuilt here.

A2: the hold buffers
--------------------

Each chain counts once, under the end whose hold path is the worst. Skew is the capture
arrival less the launch arrival after the pessimism removed, and includes about 15 ps from the
early and late derates (0.95 and 1.05 of about 155 ps of insertion at FF). The requirement is
the hold time plus the 8 ps uncertainty, and the bare data is the data delay without the
buffers' own delay. A chain counts as *short path* when its bare data lies under the
requirement plus the flow's 5 ps margin, as *capture clock later* when only the skew makes it
miss, and as *both* when both hold.

.. list-table:: Hold buffers by endpoint group (chains in brackets), runs A2
   :header-rows: 1

   * - Endpoint group
     - Release 1.1
     - Release 1.3
     - Change
   * - SRAM inputs (address, data, enables)
     - 1,011 (442)
     - 1,046 (435)
     - +35
   * - Input ports to registers (``rep_*``, ``beam_in_*``, ``cmd_*``, ``rst_n``, ``res_out_ready``)
     - 434 (187)
     - 497 (194)
     - +63
   * - Scan inputs from ``scan_in`` ports
     - 9 (6)
     - 12 (6)
     - +3
   * - Scan inputs from registers (chain stitching)
     - 157 (157)
     - 174 (173)
     - +17
   * - Lane and other register-to-register paths, output ports
     - 0
     - 0
     - 0
   * - Total
     - 1,611 (792)
     - 1,729 (808)
     - +118

Causes, with the mean skew, requirement and bare data of each in ps (1.3; 1.1 within 1.5 ps on
every row)::

    group                        cause                 1.1 buffers  1.3 buffers  skew  requirement  bare data
    SRAM inputs                  capture clock later           684          665  24.7         58.0       71.6
    SRAM inputs                  both                          327          377  25.7         58.0       59.8
    SRAM inputs                  met without them                0            4  24.6         58.0       92.2
    input ports to registers     capture clock later            85          113  27.6         14.0       22.0
    input ports to registers     both                          349          383  28.7         14.5       17.2
    input ports to registers     met without them                0            1  24.8         13.6       44.4
    scan inputs from ports       capture clock later             4            6  23.1         15.0       25.8
    scan inputs from ports       both                            5            6  28.0         16.5       20.8
    scan inputs from registers   capture clock later           130          143  19.3         16.5       37.5
    scan inputs from registers   met without them               27           31  17.3         15.6       39.7

Where the buffers stand:

- Three fifths serve the SRAM inputs. The SRAM model asks 50 ps of hold at every corner, and
  its clock arrives about 25 ps after the registers that launch into it (the gate and its own
  buffer, plus the derates), so every address, data and enable input needs 83 ps or so against
  60 to 72 ps of bare path: two or three buffers each.
- Input ports come next. Their budgets give no minimum delay outside (``-min 0`` from the mean
  arrival), and the registers that take them sit at the partition's edges, clocked about 13 ps
  after the mean before derating. Every such input takes two or three buffers.
- Scan stitching takes one buffer on 173 of the 6,864 QN to SI hops, where the next flop of
  the chain is clocked later. 31 of them read as met without their buffer on the final
  parasitics. The stage that inserted each saw it miss on its own parasitics.
- No register-to-register path of the lanes or the control needs one.

Why 118 more in 1.3, though the skew fell: the skew that sign-off reports (40.3 and 16.1 ps at
SS) came from 88 registers on eight leaves behind the SRAM gates (run K3), none of which takes a
hold buffer. The skew of the paths that do take them did not change (each group's mean within
1.5 ps), and neither did the number of chains (792 and 808). What changed is how far each
repair overshot: the tree stage inserted 1,485 buffers in 1.3 against 1,438, global routing 142
against 88 (105 in its last hold pass against 47) and the ECO stage 102 against 85. Chains hold
0.1 to 0.5 buffers more on average, and end with 2.3 ps (SRAM inputs), 3.8 ps (input ports) and
6.4 ps (scan ports) more hold slack than in 1.1. The count moves with the repair's stepwise
choices run to run, by about 7%, and does not follow the clock skew.

Not read here: the top's hold buffers, the shift-mode and functional modes apart (both are read
together, as the flow repairs them), and the flow's own parasitics at each stage, which decided
each buffer. The groups name the endpoint of the worst path through each chain's end; a chain
that feeds a gate with several endpoints counts under its worst.
