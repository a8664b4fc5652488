# Sabie-SIC joint interference canceller

Sabie-SIC is the six-beam joint interference canceller of a satellite IoT gateway ASIC, in
ASAP7 at 1.35 GHz. It keeps the last 4,096 samples of each of six beams in SRAM and subtracts
a scaled, rotated and Doppler-shifted copy of each decoded packet from every beam that carries
it, with one Doppler estimate shared by the beams. One beam partition, `sic_beam` (eight
256x64 SRAMs), is hardened once and placed six times under the top level, `sic_top`, which
holds the descriptor queue, the scheduler, the replica broadcast, the joint estimator and the
register file.

![Placed and routed top level, supplies hidden: six partitions in a row over the south logic strip](doc/images/sic_top_placement.png)

Release 1.5 is an all-layer release of the top alone. It mends the scheduler where a lost
`rep_last` still put every later packet out of step with its replica streams: in a stream of a
packet dropped as stale or timed out, and in a cancel stream while a malformed descriptor waits
at the head of the queue. The partition's RTL and layout are those of release 1.4. The top was
laid out again from the mended RTL, both levels end with SIGNOFF PASS (run S20), and flat timing
of the top with its six partitions meets in both modes (run F10). Under sustained back-to-back
traffic both levels draw more than their power targets, which hold over the workload (run W4,
Open items), and their static IR drop stays within its shares.

## Release 1.5

What changed against release 1.4:

- After a missing `rep_last` the scheduler counts the beats of every stream that it takes,
  those of a packet dropped as stale or timed out included, and compares the count with the
  stream that was due next (Interface, 'Replica'). A lost flag in the estimate stream of a
  dropped packet ends the drop with its own cancel stream, and the count after a cancel stream
  waits for the next well-formed descriptor, past malformed ones, which take no stream. Before,
  a drop counted nothing, and a malformed descriptor at the head made a lost flag pass for extra
  beats, so every later packet took the wrong streams until a core reset and the last one held
  its beams.
- The bench has six cases for it in `replica_errors`: a lost flag in each stream of a stale and
  of a timed-out packet, and in a cancel stream behind a descriptor with an empty mask or a
  length of 60. Each fails on the RTL of release 1.4 and passes on the mended RTL at 4, 3 and
  2 lanes (run B12). Two planted faults put each cause back, and the case of a lost flag in a
  cancel stream of release 1.4 now judges the samples of the dropped packet in every beam
  (`make bench-faults`, fifteen faults).

The top was laid out again by the whole flow from the mended RTL (run G4). The partition's
synthesis gave the same netlist, so its layout, views and sign-off inputs are those of release
1.4 (run G3). The metal-only ECO of release 1.2 is not used; its files stay in the tree as they
run at commit 9dea135 (Layout of the repository).

Before and after, as sign-off and the own scripts read them:

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Partition setup / hold, functional, SS / FF | +5.1 / +3.8 ps (S19) | +5.1 / +3.8 ps (S20, same layout) |
| Top setup / hold, functional, SS / FF | +21.3 / +5.7 ps (S19) | +22.1 / +7.8 ps (S20) |
| Top setup / hold, shift, SS / hold at SS and FF | +2,493.2 / +27.6 / +5.7 ps (S19) | +2,495.2 / +19.2 / +7.8 ps (S20) |
| Top after the ECO stage, setup / hold | +25.8 / +10.1 ps (G3) | +24.5 / +10.0 ps (G4) |
| Top placed slack, ideal clocks | -13.5 ps (G3, listed) | -8.3 ps (G4, listed) |
| Hold buffers, partition / top | 1,917 / 1,419 (G3) | 1,917 / 1,378 (G3, G4) |
| Partitions' registers against the top's mean, SS / FF | +9.8 / +15.8 ps furthest (O2) | -25.3 / -8.5 ps furthest (O3) |
| Flat, functional: setup at SS / hold at FF | +9.6 / +8.1 ps (F9) | +9.6 / +3.9 ps (F10) |
| Flat, shift: hold at SS / FF | +19.7 / +8.1 ps (F9) | +2.9 / +3.8 ps (F10) |
| North groups: beam in, beam out, residual in, residual out | 443.1, 401.6, 360.2, 344.6 ps (F9) | 401.0, 399.3, 330.4, 336.6 ps (F10) |
| Port groups within budget | 8 of 12 (F9) | 9 of 12 (F10) |
| Cells placed, cell area, top | 41,494, 6,512.9 um2 (S19) | 41,629, 6,699.1 um2 (S20) |
| Synthesized cells, partition / top | 46,108 / 35,036 (S19) | 46,108 / 35,305 (S20) |
| Power at TT over the workload, partition / top with its six partitions | 35.15 / 222.26 mW (S19) | 35.15 / 222.30 mW (S20) |
| Static IR drop, partition / top, worst rail | 0.26% / 0.50% (S19) | 0.26% / 0.60% (S20) |
| Static IR drop, own estimate with the SRAMs at full access, together, VDD / VSS | 0.54% / 0.49% (O2) | 0.63% / 0.52% (O3) |
| Power at TT under sustained traffic, partition / top | 68.1 / 424.7 mW, over both targets (W3) | 68.1 / 424.8 mW, over both targets (W4) |
| Static IR drop under sustained traffic, both levels together, VDD / VSS | 1.20% / 1.09% (W3) | 1.31% / 1.04% (W4) |
| Bench items, top / coverage, lines and branches | 15 of 15 / 99.7% and 99.0% (S19) | 15 of 15 / 99.7% and 99.0% (S20) |
| Mutants caught, partition and top, all and control | 100% and 85%; 96.7% and 100% (S19) | 100% and 85%; 96.7% and 100% (S20) |
| Bench faults caught | 13 of 13 (O2) | 15 of 15 (O3) |

Worse than in release 1.4, each with its cause (runs G4, F10, A4, S20, O3 and W4):

- Flat hold, +8.1 to +3.9 ps at FF in functional mode and +19.7 to +2.9 ps at SS in shift mode:
  two top input paths, `rep_last` into the replica broadcast's `beat_last_q` and
  `desc_data[25]` into the descriptor queue's input register. `rep_last` now also feeds the
  drop's count, and the setup repair gave it two rebuffers where release 1.4 had a rebuffer and
  a hold buffer, 40 ps less at SS. The top's own timing, which sets its input delays from the
  mean clock arrival of its registers, passes them with the rest (+10.0 ps hold at the ECO
  stage), but the flat run sets them from the chip-wide reference register. No partition path
  changed.
- Top setup and hold after the ECO stage, +25.8 to +24.5 ps and +10.1 to +10.0 ps: a new
  placement of the top around 269 more cells.
- Top shift hold at SS, +27.6 to +19.2 ps: a scan hop inside the joint estimator
  (`g_result[0].angle_q[1]` into `move_back[14]`), from the new placement and stitching.
- Partitions' registers against the top's mean, from +9.8 to -25.3 ps at SS at the furthest,
  within the 37 ps limit: the top's clock stage found them within half a delay buffer of its aim
  and added none, where release 1.4 gave each partition one (integration notes, 'Clocks'). The
  partition views then read the north ports up to 23.5 ps apart from flat timing.
- The top's static IR drop, 0.50% to 0.60% on VDD (share 2%), the own estimate together, 0.54%
  to 0.63%, and the drop under sustained traffic together, 1.20% to 1.31% on VDD, all within
  their shares: in sign-off and under traffic the worst point is a clock buffer of the new top
  tree (`clkbuf_3_0__f_clk`, at x = 217 um beside a leaf buffer), and in the own estimate a cell
  at the strip's south edge (x = 288 um); the top draws 222.30 mW against 222.26 mW.
- Power under sustained traffic, 424.70 to 424.76 mW for the top with its six partitions, over
  its target as in release 1.4, and 222.26 to 222.30 mW over the workload: the top's 269 more
  cells, with the partitions' figures unchanged.

The north port groups use 2 to 42 ps less, and the beam outputs are back within their budget.
The partitions now get no clock delay buffer, because their registers lie within half a buffer
of the top's mean (408.4 ps, against 423.8 ps in release 1.4), and the top was placed anew;
which of the two gave the time back was not traced.

Release 1.5's RTL, bench, constraints and flow are those of commit b570a44,
 on whose build the sign-off command ran whole on both levels with `--record` (run S20,
figures in `runs/signoff.csv`) and the own scripts of `make signoff` ran (run O3), in make runs
beside each other rather than in one `make signoff`. Run CI14 ran `.ci/run` on a clean clone of
commit 1e81a83 and was stopped by hand after 55 minutes, during the partition's bench build: the
flow, the floorplan, Vt and slack checks with their fault runs, the SRAM paths and the early
sign-off checks had passed, and the bench, equivalence, scan and reset steps were not reached.
No release run of `make signoff SIGNOFF_FLAGS=--release` was made (Open items). No design review
was held on the change; design review row 15 was brought into line with it. Release 1.4 stays
buildable from commit 0cc41a6, release 1.3 from b3a11b3, release 1.2 from 9dea135, release 1.1 from 4cfe7dc and release 1.0
from 16e8f0b.

## Release 1.4

What changed against release 1.3:

- The stale limit rounds M up at every lane count (Interface, 'Scheduling'). At four and two
  lanes it had been one word high for every length that is not a multiple of 32 or 16, so a
  packet of L = 72 with C - w0 = 1,016 started where it must be dropped.
- The cancellation term leaves the lane saturated to 17 bits a component, not 16, and reaches
  the banks' subtractors whole, so that only the residual is saturated to 16 bits (Interface,
  'Numeric formats'). A term saturated to 16 bits in the lane had changed the residual of a
  window sample near full scale.
- After a missing `rep_last` the scheduler counts the beats up to the next one, which tells a
  lost flag from extra beats (Interface, 'Replica'). A lost flag in a cancel stream now costs
  that packet and the next, whose estimate stream it took; before, every later packet went out
  of step with its streams until a core reset.
- The top's flow-only hold constraints are gone. They gave the AXI inputs a view that no
  sign-off mode has, and the top's hold repair now sees the constraints of the functional mode
  alone (1,419 hold buffers at the top, 2,146 in release 1.3).
- The bench has a case for each defect, each seen to fail on the RTL of release 1.3 and to pass
  on the repaired RTL at 4, 3 and 2 lanes where it applies (run B11), and four planted faults
  that put the defects back (`make bench-faults`, thirteen faults).
- Interface settles fourteen cases that a reader had to guess (registers, malformed descriptors,
  the wait limit, the eviction hold, BEAM_DISABLE strobes, pacing of dropped packets and the
  replica level of the depth promise), with no change to the function.

Both levels were laid out again by the whole flow from the repaired RTL (run G3), and the
metal-only ECO of release 1.2 is not used; its files stay in the tree as they run at commit
9dea135 (Layout of the repository).

Before and after, as sign-off and the own scripts read them:

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Partition setup / hold, functional, SS / FF | +7.4 / +4.3 ps (S17) | +5.1 / +3.8 ps (S19) |
| Partition shift setup at SS / hold at SS | +2,413.9 / +24.0 ps (S17) | +2,420.2 / +21.0 ps (S19) |
| Partition clock skew at SS, sign-off | 16.1 ps (S17) | 17.6 ps (S19) |
| Partition clock at its registers, mean at SS / FF | 257.6 / 162.3 ps (S17) | 249.9 / 156.0 ps (S19) |
| Top setup / hold, functional, SS / FF | +28.7 / +7.8 ps (S17) | +21.3 / +5.7 ps (S19) |
| Top setup / hold, shift, SS / FF | +2,509.4 / +7.8 ps (S17) | +2,493.2 / +5.7 ps (S19) |
| Hold buffers, partition / top | 1,729 / 2,146 (G2) | 1,917 / 1,419 (G3) |
| SRAM read slack / input hold slack, least | 23.3 / 8.3 ps (G2, O1) | 17.1 / 8.2 ps (G3, O2) |
| Flat, functional: setup at SS / hold at FF | +10.0 / +8.1 ps (F8, O1) | +9.6 / +8.1 ps (F9) |
| Flat, shift: hold at SS / FF | +23.5 / +8.1 ps (F8, O1) | +19.7 / +8.1 ps (F9) |
| North groups: beam in, beam out, residual in, residual out | 438.3, 397.4, 360.7, 345.3 ps (F8) | 443.1, 401.6, 360.2, 344.6 ps (F9) |
| Port groups within budget | 9 of 12 (F8) | 8 of 12 (F9) |
| Cells placed, cell area, partition | 52,434, 7,777.4 um2 (S17) | 53,083, 7,833.3 um2 (S19) |
| Cells placed, cell area, top | 42,420, 6,595.4 um2 (S17) | 41,494, 6,512.9 um2 (S19) |
| Synthesized cells, partition / top | 46,091 / 35,184 (S17) | 46,108 / 35,036 (S19) |
| Power at TT over the workload, partition / top with its six partitions | 35.16 / 222.75 mW (S17) | 35.15 / 222.26 mW (S19) |
| Static IR drop, partition / top | 0.30% / 0.47% (S17) | 0.26% / 0.50% (S19) |
| Power at TT under sustained traffic, partition / top | 68.0 / 424.5 mW, over both targets (W1) | 68.1 / 424.7 mW, over both targets (W3) |
| Static IR drop under sustained traffic, both levels together, VDD / VSS | 1.19% / 0.98% (W2) | 1.20% / 1.09% (W3) |
| Bench items, top / coverage, lines and branches | 15 of 15 / 99.7% and 99.0% (S17) | 15 of 15 / 99.7% and 99.0% (S19) |
| Mutants caught, partition and top, all and control | 100% and 85%; 96.7% and 100% (S17) | 100% and 85%; 96.7% and 100% (S19) |

Worse than in release 1.3, each with its cause (runs G3, S19 and A3):

- Partition setup, +7.4 to +5.1 ps: the worst paths are again scan inputs into SI pins behind
  three hold buffers each (Plan, 'Hold repair'); the first register path has +15.0 ps.
- Partition hold, +4.3 to +3.8 ps: an SRAM's write data against its 50 ps hold, as before.
- Top setup, +28.7 to +21.3 ps: the residual-ready input of u_beam_5 runs from its port through a
  hold buffer into the partition's pin.
- Top hold at FF, +7.8 to +5.7 ps in both modes: a scan hop inside the joint estimator.
- SRAM read slack, 23.3 to 17.1 ps, and the beam ports: another placement of the partition, whose
  pins were placed again for the new netlist. The beam inputs use 4.8 ps and the beam outputs
  4.2 ps more, and the beam outputs of u_beam_3 are 1.6 ps over their budget (listed).
- Partition skew, 16.1 to 17.6 ps, the top's IR drop, 0.47 to 0.50%, and the drop under
  sustained traffic, 0.98 to 1.09% on VSS for both levels together, all within their limits: the
  cells draw what they drew in release 1.3 (32.3 against 32.2 mW in a partition), and the worst
  points are clock buffers of the new clock trees.
- Power under sustained traffic, 424.5 to 424.7 mW for the top with its six partitions, over its
  target as in release 1.3.

Release 1.4 is commit 0cc41a6. Its RTL, bench, constraints and flow are those of commit
ccc76ca, and the commits between ccc76ca and 0cc41a6 add documents, run records, the
figures that sign-off recorded and the kept ECO files of release 1.2.
Its layouts are those of the flow of commit 0e929a8 (run G3), and ccc76ca adds the bench cases
without changing any stage's inputs. The sign-off command ran whole on both
levels with `--record` on ccc76ca (run S19, figures in `runs/signoff.csv`), and the own scripts
of `make signoff` ran on the same build (run O2), in three make runs beside the sign-off and CI
rather than in one `make signoff`. CI passed on ccc76ca (run CI13, 100.0 minutes on a shared
machine). No release run of `make signoff SIGNOFF_FLAGS=--release` was made on the release
commit (Open items). No design review was held on the changes of this release; design review
row 15 was brought into line with the new replica rule. Release 1.3 stays buildable from commit
b3a11b3, release 1.2 from 9dea135, release 1.1 from 4cfe7dc and release 1.0 from 16e8f0b.

## Release 1.3

What changed against release 1.2:

- BEAM_DISABLE is part of the RTL: `rtl/` is release 1.1's with the RTL patch of release 1.2
  applied and nothing else, so the function is exactly the one that release 1.2 signed off, the
  start hold included. `model/` takes the model patch the same way, and `tb/` is the patched
  bench of release 1.2 with new cases (below). The ECO stage, its patches and its sign-off
  configuration left the tree, and both levels are built from synthesis by the whole flow.
- Each SRAM clock gate of the partition hangs on a BUFx4 of its own, placed beside the tree
  buffer that drives the nearest leaf's input and fed from that buffer's input, so no register
  leaf buffer carries a gate's load (Plan, 'Clocks, resets and modes'). The 88 registers that
  arrived late under those leaves in release 1.1 (run K3) are back with the rest.
- The top has 40 spare groups, four in each of the register file, the scheduler and the
  descriptor queue where their registers lie, and 28 on the grid; 22 of them stand between
  x = 59 and 249 um, where release 1.2 had 15 before its ECO took 75 cells there (Plan,
  'Floorplan').
- The repair at global route runs with `test_mode` free, as with `scan_en`, because the
  repair had left the nets after its inverter over the slew limit (run G2).
- The bench has three new kinds of case: a BEAM_DISABLE write in the middle of an exact packet,
  writes against a start on both clock parities of the fourth and fifth edges after the write,
  and a commit sweep ahead of the boundary sweeps, so that a beam that joins a packet unchecked
  fails on its own check. Each new case is seen to catch its planted fault (`make
  bench-faults`, nine faults in `tests/faults/`). A back-to-back run measures power under
  sustained traffic (`make power-back-to-back`, run W1).
- New own checks: each SRAM gate on its own clock buffer (`make sram-paths`), the BEAM_DISABLE
  paths at placement and on the routed top (`make disable-paths`), and the spare count (`make
  spares`).

Before and after, as sign-off and the own scripts read them:

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Partition clock skew at SS, sign-off | 40.3 ps (S10) | 16.1 ps (S17) |
| Partition clock at its registers, mean at SS / FF | 253.0 / 158.3 ps (S10) | 257.6 / 162.3 ps (S17) |
| SRAM clocks after the registers' mean, SS / FF | 11 to 27 ps / not read (G1) | +8.7 to +20.7 / +3.5 to +8.8 ps (G2, O1) |
| SRAM read slack / input hold slack, least | 21.1 / 8.2 ps (G1) | 23.3 / 8.3 ps (G2, O1) |
| Hold buffers, partition / top | 1,611 / 2,081 | 1,729 / 2,146 (G2) |
| Partition setup / hold, functional, SS / FF | +21.7 / +3.7 ps (S10) | +7.4 / +4.3 ps (S17) |
| Partition shift setup at SS / hold at SS | | +2,413.9 / +24.0 ps (S17) |
| Top setup / hold, functional, SS / FF | +35.8 / +7.0 ps (S13) | +28.7 / +7.8 ps (S17) |
| Top setup / hold, shift, SS / FF | +2,486.9 / +8.3 ps (S13) | +2,509.4 / +7.8 ps (S17) |
| Flat, functional: setup at SS / hold at FF | +15.3 / +8.1 ps (F7) | +10.0 / +8.1 ps (F8, O1) |
| Flat, shift: hold at SS / FF | +17.4 / +8.1 ps (F7) | +23.5 / +8.1 ps (F8, O1) |
| North groups: beam in, beam out, residual in, residual out | 450.4, 402.6, 385.9, 344.6 ps (F7) | 438.3, 397.4, 360.7, 345.3 ps (F8, O1) |
| Port groups within budget | 8 of 12 (F7) | 9 of 12 (F8, O1) |
| Cells placed, cell area, partition | 52,484, 7,781.5 um2 (S10) | 52,434, 7,777.4 um2 (S17) |
| Cells placed, cell area, top | 42,444, 6,690.2 um2 (S13) | 42,420, 6,595.4 um2 (S17) |
| Synthesized cells, partition / top | 46,091 / 35,184 (S10, S13) | 46,091 / 35,184 (S17) |
| Power at TT over the workload, partition / top with its six partitions | 35.15 / 222.15 mW (S10, S13) | 35.16 / 222.75 mW (S17) |
| Power at TT under sustained traffic, partition / top | not measured | 68.0 / 424.5 mW, over both targets (W1) |
| Static IR drop, partition / top | 0.29% / 0.65% (S10, S13) | 0.30% / 0.47% (S17) |
| Spare groups, top; spares free | 39; 432 of 507 after the ECO (E1) | 40, 22 of them by the control units; 520 of 520 (G2, O1) |
| Bench items, top / coverage, lines and branches | 15 of 15 / 99.7% and 99.0% (S15) | 15 of 15 / 99.7% and 99.0% (S17) |
| Mutants caught, top, all and control | 96.7% and 100% (S15) | 96.7% and 100% (S17) |

Release 1.3 is commit b3a11b3; the commits after it change the run records and this
README only. Its layouts are those of the flow of commit 37f07ed, which later commits keep (run
G2), rebuilt from an empty build folder on commit 758f8e7 with the same figures. The sign-off
command ran whole on them with `--record` (run S17, records in `runs/signoff.csv`), and the own
scripts of `make signoff` ran on them one by one (run O1), apart from the back-to-back power
run, made as run W1, and the bench's planted faults, run while the bench cases were written.
CI passed on commit b61e4bd, whose flow, bench and scripts are those of the release (run CI12,
95.2 minutes on a shared machine), and release 1.3 is commit b3a11b3. Release 1.2 stays
buildable from commit 9dea135, release 1.1 from commit 4cfe7dc and
release 1.0 from commit 16e8f0b.

Release 1.3 is signed off by run S18: `make NUM_CORES=12 signoff SIGNOFF_FLAGS=--release` on a
clean clone of b3a11b3 with an empty build folder, alone on the machine. It rebuilt both levels
with the figures of G2, and both ended with SIGNOFF PASS under the release bars, every figure
equal to S17's. Its own scripts passed in order up to the mutant proof's fault run. The rest
(the bench's lane and alignment fault runs, the nine planted bench faults, the bench case,
spares, BEAM_DISABLE paths and back-to-back power) would have taken about three hours more in
series, so we stopped the loop there and ran them in the same checkout and build folder as
make runs side by side. All of them passed with the figures of O1 and W1, apart from the lane
and alignment fault runs, whose builds had not ended when the session closed (they passed in
O1). Every other step of `make signoff` has passed on the release commit's one build, in two
parts rather than one uninterrupted run (Open items). Record: `runs/s18_release_1_3.rst`.

### Records after the release

The commits after b3a11b3 change no RTL, bench, constraints, flow or sign-off configuration.
They add readings of the finished layouts and the records above:

- The partition's setup slack fell from +21.7 ps (1.1) to +7.4 ps because a hold buffer that the
  ECO stage added on the scan input `scan_in[6]` lengthened its functional path into an SI pin
  by 30 ps; the clocks, the SRAM read paths and the skew change are not the cause (run A1,
  `make setup-paths`). The next all-layer release gives every hold repair a setup margin (Plan,
  'Hold repair').
- The 1,729 hold buffers stand on SRAM inputs (1,046), input ports (497) and scan hops (186),
  on as many chains as in release 1.1; each repair overshot a little more (run A2, `make
  hold-buffers`).
- The static IR drop under sustained traffic is 1.19% on VDD and 0.98% on VSS for both levels
  together, each level within its share (run W2, `make ir-traffic`, now among the own scripts
  of `make signoff`).

The figures of these runs come from commits dd9710c (A1, A2) and bf83880 (W2) on the release
layouts; `runs/README.rst` lists them.

## Release 1.2

What changed against release 1.1 (the ECO's files are at commit 9dea135):

- BEAM_DISABLE at 0x030 (Interface, 'Registers' and 'Beam disable'). A disabled beam is left
  out of a packet altogether: its window is not checked, it gets no pass command, so its
  window and residuals are untouched, and its sums stay out of the joint estimate. A packet
  whose beams are all disabled still takes its two replica streams. A write while some bit is
  set holds back a start for two cycles, and with every bit 0 the top behaves as release 1.1.
  Plan, 'Beam disable (release 1.2)' gives the form, the forms weighed and the cells, and the
  design review rows 37 to 52 its two reviews.
- The change is a scripted stage on the routed top of release 1.1 (`make eco-top`,
  `flow/eco_beam_disable.tcl`). `scripts/eco_nets.py` finds the nets it connects to by their
  function in the release 1.1 netlist, the stage takes the nearest free spares, stitches the
  eight new flops into the top's chain 1 and routes the touched nets again (run E1).
- The RTL, testbench and model changes are the patches `eco/rtl.patch`, `eco/tb.patch` and
  `eco/model.patch`, which make applies to a copy in `build/eco/src`. `rtl/`, `tb/` and
  `constraints/` are those of release 1.1, as locked.
- `signoff/sic_top_eco.toml` signs off the ECO top under the locked limits of the top, with a
  `[frozen]` table against the release 1.1 layout and goals of 0 cells added, removed, moved and
  resized.

Before and after, as sign-off and the own scripts read them:

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Top setup / hold, functional, SS / FF | +35.8 / +7.6 ps (S11) | +35.8 / +7.0 ps (S13) |
| Top setup / hold, shift, SS / FF | +2,487.0 / +8.5 ps (S11) | +2,486.9 / +8.3 ps (S13) |
| Flat, functional: setup at SS / hold at FF | +15.3 / +8.1 ps (F6) | +15.3 / +8.1 ps (F7) |
| Flat, shift: hold at SS / FF | +17.4 / +8.1 ps (F6) | +17.4 / +8.1 ps (F7) |
| North port groups over budget, worst instance | 449.7, 401.9, 385.2, 343.9 ps (F6) | 450.4, 402.6, 385.9, 344.6 ps (F7) |
| Top cells placed, cell area | 42,444, 6,690.2 um2 (S11) | 42,444, 6,690.2 um2 (S13) |
| Registers at the top | 8,055 | 8,063 |
| Spare cells used / left | 0 / 507 | 75 / 432 (E1) |
| Nets routed again by the ECO | | 765 of which 139 touched (S13, E1) |
| Power at TT, top with its six partitions | 222.14 mW (S11) | 222.15 mW (S13) |
| Static IR drop of the top | 0.65% (S11) | 0.65% (S13) |
| Top's scan chain 1 | 2,014 flops | 2,022 flops |

Spare cells left, of 39 of each kind (78 NAND2 and NOR2): NAND2 64, NOR2 59, AOI21 38, OAI21 33,
XOR2 39, AO22 31, INVx2 38, INVx4 33, BUFx2 31, BUFx4 35, SDFHx1 31 (run E1; integration notes,
'Spare cells', gives them by group).

Release 1.2 is commit 9dea135. Its release run, `make NUM_CORES=8 signoff
SIGNOFF_FLAGS=--release` from a clean clone, was made on commit 83e554c, whose flow and RTL are
the same and whose bench lacks only the correction of the workload's gap check (run S14, 195
minutes); run S15 made the bench, coverage, mutants and gate-level checks of the ECO top on
9dea135 (bench 15 of 15, coverage 99.7% of lines and 99.0% of branches, mutants 29 of 30 and 20
of 20, gate runs 24 of 24). CI on commit c1dc828 passed (run CI10). A release run on 9dea135
itself (run S16) passed the partition and the release 1.1 top with the figures of S10 and S11,
and repeated the ECO of run E1, but the machine's out-of-memory killer ended the ECO top's
sign-off before its bench, coverage, mutant, gate-level, power and DRC checks had ended. The
figures of this release come from the layouts of that flow (runs E1, S13, F7, S14). Release 1.1
stays buildable: from commit 4cfe7dc, and in this release's make, whose flow
builds the release 1.1 top unchanged as the ECO's start and signs it off before the ECO top.
Release 1.0 stays buildable from commit 16e8f0b.

## Release 1.1

What changed against release 1.0:

- Each SRAM of `window_bank` takes its clock from a gate of its own behind `clock_gate`,
  enabled by `port_enable_q`, the chip enable that the SRAM samples on that edge. Its test
  enable is `scan_en`, so the SRAMs run on every shift edge as before (Plan, 'Clocks, resets
  and modes'). RTL assertions hold each gated clock to the accesses. The change, its measured
  duty (run D1) and the saving are in Plan, 'Power', and its review is rows 27 to 36 of the
  design review.
- The floorplan sizes the SRAMs' gates to ICGx8DC and holds each beside its SRAM's clock pin;
  the clock tree stage hangs each gate where the SRAM's own buffer stood (run G1).
- In shift mode `axi_clk_out` is a generated clock on its port, and the AXI ports count from
  it, so flat timing in shift mode now meets (run F6).
- The top's repairs may spend more area on slack, which its replica broadcast needed once the
  top was rebuilt against the new partition (run G1).
- The own IR estimate keeps each SRAM at its full-access figure, for which the grids are sized.
- Nothing else in the function changed. The testbench is the released one, unchanged, and
  passes at 4, 3 and 2 lanes (runs S10, S11 and L3).

Before and after, as sign-off and the own scripts read them (`runs/s10_s11_gated_signoff.rst`
has the budget use of all twelve port groups):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Power at TT over the workload, partition (SRAMs of it) | 61.99 mW (54.29) (S6) | 35.15 mW (27.43) (S10) |
| Power at TT, top with its six partitions | 383.30 mW (S7) | 222.14 mW (S11) |
| Partition clock at its registers, sign-off's mean at SS / FF and skew | 251.5 / 155.6 ps, skew 24.7 ps (S6) | 253.0 / 158.3 ps, skew 40.3 ps (S10) |
| Hold buffers in the partition | 2,399 | 1,611 (G1) |
| Cell area, partition / top | 7,822.6 / 6,533.7 um2 (S6, S7) | 7,781.5 / 6,690.2 um2 (S10, S11) |
| Setup / hold slack, partition | +17.0 / +5.7 ps (S6) | +21.7 / +3.7 ps (S10) |
| Setup / hold slack, top | +21.4 / +3.9 ps (S7) | +35.8 / +7.6 ps (S11) |
| Flat, functional: setup at SS / hold at FF | +4.7 / +8.1 ps (F5) | +15.3 / +8.1 ps (F6) |
| Flat, shift: hold at SS / FF | -21.3 / -12.3 ps at `axi_clk_out` (F5) | +17.4 / +8.1 ps (F6) |
| Port groups within budget | 9 of 12 (F5) | 8 of 12 (F6) |

Release 1.1 is commit 4cfe7dc. Its release run, `make NUM_CORES=6 signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit, ended with SIGNOFF PASS at both
levels and every own script passing, and repeated the figures of runs G1, S10, S11 and F6
exactly (run S12, 107.4 minutes); CI on the same commit passed (run CI7). The figures of this
README come from the layouts of that commit's flow (runs G1 and S12) and from the sign-off
records S10 and S11, made on the same layouts. The commits after 4cfe7dc change the run
records and this README only. Release 1.0 stays buildable from commit 16e8f0b,
whose figures are in `runs/` (runs S6, S7, F5 and S9).

The hand-off of each release:

| Hand-off (`build/handoff/LEVEL/`, listed with sizes and SHA-256 in `MANIFEST.csv`) | Level |
|---|---|
| GDS, DEF, netlist with and without supply pins, SPEF for SS, TT and FF | both |
| SDC of each mode (`constraints/`), scan chains traced from the final database | both |
| LEF and Liberty at SS, TT and FF with the clock latency of the views | partition |

The partition's LEF and timing views and both levels' scan chains are also committed under
`views/`, and the sign-off's rebuilt check holds them equal to the built ones. The integration
notes are `doc/handoff.rst`.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. The figures are those of
release 1.5 (the top's layout of run G4 and the partition's of run G3, sign-off run S20, own
scripts O3, flat timing F10), and a figure of the partition that release 1.5 did not read again
names its release 1.4 run; the sections above set them against earlier releases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS with 5% OCV, hold at FF, both modes | 740.7 ps | partition +5.1 ps setup, +3.8 ps hold (sign-off); the worst setup paths are scan inputs into SI pins in functional mode, behind three hold buffers each (release 1.3: +7.4 ps, the same cause) | S20, A3 |
| | | top +22.1 ps setup, +7.8 ps hold (sign-off, partitions by their views); shift mode +2,495.2 ps setup at SS, hold +19.2 ps at SS and +7.8 ps at FF | S20 |
| Flat timing, all six instances, extracted, functional mode | meets | +9.6 ps setup at SS, +3.9 ps hold at FF (a top input port; inside the partitions +8.1 ps) | F10 |
| Flat timing, shift mode | meets | +2.9 ps hold at SS, +3.8 ps at FF (top input ports; inside the partitions +19.7 and +8.1 ps) | F10 |
| Port budgets, one set for all six instances | top within them | 9 of 12 groups; beam inputs 401.0 of 400 ps, residual inputs 330.4 of 330, residual outputs 336.6 of 330 (listed) | F10 |
| North groups against release 1.2 | none more than 2 ps over its 1.2 figure | beam in 401.0 (450.4), beam out 399.3 (402.6), residual in 330.4 (385.9), residual out 336.6 (344.6) ps; no other group over | F10 |
| Port budgets rebudgeted once from the first flat run | one table | 4 of 12 port groups raised; table in `doc/plan.rst` and `runs/` | F1, F2 |
| Power at TT over the testbench workload | partition 48 mW, top 300 mW | partition 35.15 mW (SRAMs 27.42 mW of it); top with its six partitions 222.30 mW | S20 |
| Power at TT under sustained back-to-back traffic | partition 48 mW, top 300 mW | **over both**: partition 68.0 to 68.1 mW (SRAMs 35.8 mW of it), top with its six partitions 424.8 mW; 44.1 and 280.8 mW without the 3 mW a SRAM that sign-off adds | W4 |
| Partition clock skew at SS | 25 ps (own target) | 17.6 ps (sign-off); registers' mean 249.9 ps at SS, 156.0 ps at FF | S20 |
| SRAM clock gating | each SRAM clocked only on its accesses | every gated pulse on an enabled edge over the workload | O3, `make sram-duty` |
| SRAM clocks and their paths | read and hold slack, each gate on its own buffer | clocks +5.5 to +24.9 ps after the registers' mean at SS, -0.8 to +13.9 at FF; read slack at least 17.1 ps, input hold at least 8.2 ps (release 1.3: 23.3 and 8.3); each gate's BUFx4 drives it alone | G3, O3, `make sram-paths` |
| Hold buffers, partition | where they stand | 1,917 in 846 chains (1,729 in release 1.3): SRAM inputs 1,047, input ports 676, scan 194, none on register-to-register paths (Plan, 'Hold repair') | A3, `make hold-buffers` |
| Throughput at L = 1,024 | 576 cycles | 568 cycles (`bench_packet_cycles`); 567.6 cycles a packet under sustained traffic | S20, W4 |
| Pass timing by offset alignment, 4, 3 and 2 lanes | Interface, 'Scheduling' | cancel start at most 53, 56 and 56 cycles (limits 54, 58, 58); bench case `alignment` | B7, S17 |
| Cancellation depth, clean packet | 50 dB | 59.3 dB worst over 19 packet beams | bench `depth` |
| Partition utilization at start | 66% | 66.30% for the final netlist (66.32% by `make checks`) | G3 |
| Partition outline | 19,830.1 um2 (goal) | 85.104 x 233.010 um, 19,830.1 um2 | S20 |
| Top outline | about 2:1, channels at most 8 um, 143,172.3 um2 (goal) | 534.544 x 267.840 um (2.00:1), 143,172.3 um2, channels 3.984 um | S20 |
| Routing layers | partition M1 to M6, top M1 to M7 | as limited; top supply on M9 | S20 |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | `make checks`, O3 |
| Static IR drop | 1% partition, 2% top, 3% together | partition 0.26%, top 0.60% (sign-off, workload, worst rail); own estimate of both together with the SRAMs at full access VDD 0.63%, VSS 0.52% | S20, O3 |
| Static IR drop under sustained back-to-back traffic | 1% partition, 2% top, 3% together | partition 0.46% / 0.43%, top 0.86% / 0.61%, both together 1.31% / 1.04% (VDD / VSS, cells at the activity of W4, SRAMs at full access) | W4, `make ir-traffic` |
| Partition registers against the top's | within 5% of the period | the furthest -25.3 ps at SS and -8.5 ps at FF from the top's mean (no delay buffer on the partitions' clocks) | `make clock-report`, O3 |
| Router violations, unrouted nets | none | 0 and 0 at both levels | S20 |
| DRC and LVS | no class beyond a stock block's | pass at both levels (sampled DRC windows, LVS by tracing) | S20 |
| Equivalence of the final netlist with the RTL | proved | proved at both levels against `rtl/` | O3, `make equivalence` |
| Register check of the final netlist against the RTL | every register | every register paired at both levels, nothing listed as retimed; at the top 7,732 of 8,107 registers' next states proved and the rest compared over 64 random runs of 20,000 cycles with no difference, which the equivalence proof of the whole netlist covers | S20 |
| Bench coverage, lines and branches | 90% | partition 100% and 100%, top 99.7% and 99.0% | S20 |
| Mutants caught, all and control | 85% and 70% | partition 100% and 85%; top 96.7% and 100% | S20 |
| Bench faults | each case of a repair or of BEAM_DISABLE catches its planted fault | 15 of 15 planted faults caught, each with its own message | O3, `make bench-faults` |
| Scan chains | 8 a partition, 4 at the top | 8 chains of up to 865 flops; all 52 shift through the final netlists (longest top chain 2,027 flops) | O3, `make scan-shift` |
| Control outputs after reset from X | known | known from reset cycle 7 of 16 | O3, `make reset-x` |
| Spare cells | about 1% of cell area | 46 groups in the partition, 40 (65.9 um2) at the top with 22 between the register file, the scheduler and the descriptor queue; all 520 of the top's spare gates and flops free | G4, O3, `make spares` |
| Cells, partition (planned 42,000, lock 84,000) | | 46,108 synthesized (sign-off's count), 53,083 placed and routed | S20 |
| Cells, top of its own (planned 30,000, lock 60,000) | | 35,305 synthesized (sign-off's count), 41,629 placed and routed; 310,866 at all levels | S20 |
| Lanes per beam | 2 to 4 | 4 built and signed off; at 3 and 2 the runs `descriptors` and `exact` of release 1.4 and `replica_errors` of release 1.5 pass, and the whole bench of release 1.1 passed; not laid out | B11, B12, L3, L4 |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the
project's sign-off and judges every level. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: both levels through detailed route, the ECO stage and GDS; the floorplan, Vt, placed and routed slack checks (negative slack, router violations and unrouted nets fail unless `signoff/pending` lists them); `signoff --early` on each placed level; the bench through `signoff` (coverage and mutants run in `make signoff`); equivalence of each final netlist with the RTL; the scan shift through every chain and the four-state reset run; the SRAM paths and gate feeds, the BEAM_DISABLE paths at placement and at the end, the spare count and the generated bench case. Each own check has a run that must fail on a bad input. |
| `make signoff` | Every level from a clean checkout to GDS, the hand-off views, the whole sign-off run of the partition and then the top (`SIGNOFF_FLAGS=--release` for the release bars), and the own scripts: checks, routed checks, equivalence, scan shift, reset run, SRAM paths and duty, BEAM_DISABLE paths, flat timing with its checks, clock report, IR shares, hand-off, risks, spares, the bench's planted faults, back-to-back power, the IR drop under that traffic and the fault runs. |
| `make gds-sic_top` | Both levels to GDS, with the partition's views in between |
| `make sram-duty`, `make sram-paths` | Each SRAM's enable duty and gated clock pulses in the workload run; each SRAM's clock arrival, read and hold slack and gate cell at a layout stage (`SRAM_STAGE`, default the final one) |
| `make disable-paths` | The BEAM_DISABLE paths of the top at a stage (`DISABLE_STAGE`, default the placed one; `disable-paths-final` for the routed one) |
| `make flat` | Flat timing of both levels in both modes at SS and FF, the budget table, the budget-use check and the views comparison |
| `make handoff` | The hand-off views of both levels with their manifest; `make handoff-views` copies the committed ones to `views/` |
| `make risks` | The boundary wires by instance, the partition's congestion around the banks, and the pictures of `doc/images/` |
| `make bench-sic_top LANES=3` | The top testbench at another lane count (2 or 3), with its own build folder `build/lanes_N`; `make synth-sic_beam LANES=3` synthesizes the partition there |
| `make modules-sic_beam` | The partition's synthesized cells by unit |
| `make routed-pictures` | Pictures of the final layouts with their power grid, in `build/LEVEL/final.png` |
| `make spares` | The top's spare cells by kind and group, used and left, in `build/sic_top/spares/spare_use.csv` |
| `make bench-faults`, `make bench-fault-NAME` | Each planted RTL fault of `tests/faults/` in a copy of the sources, with the bench run that must fail on it |
| `make power-back-to-back`, `make ir-traffic` | Power at TT of both levels under sustained back-to-back traffic and over the workload, from the testbench with the routed partitions; the static IR drop of both levels with that activity against the shares |
| `make setup-paths`, `make hold-buffers` | Readings of a final partition (`READING_DB`, with the sign-off's parasitics in `READING_SPEF_DIR`): the worst setup endpoints with their clock arrivals and data delay, and every hold buffer chain by endpoint and cause; `scripts/setup_compare.py` and `scripts/hold_groups.py` set two layouts side by side |
| `python3 model/sic_run.py depth` | The reference model's cancellation-depth study |

`build/` holds every result and is never committed. The hand-off views are written to
`build/handoff/`, and the constraints are `constraints/LEVEL_{func,shift}.sdc`.

A release run needs the machine to itself. On this machine (15 cores, 47 GB) at twelve threads
(run S18), the flow takes 7 minutes for both levels, the partition's sign-off 82 minutes and the
top's 99, and the own scripts up to the mutant proof's fault run 65 minutes. Release 1.4's
sign-off took 98 and 86 minutes at ten and eleven threads beside CI and the own scripts (run
S19), with memory in use peaking at 36.1 GiB, and release 1.5's 90 and 103 minutes at eleven
threads beside the own scripts (run S20). The remaining own
scripts build the top testbench again and again, about 25 minutes a build with optimisation and
3 without: in series they take about three hours more, so a whole run takes about seven hours.
Memory in use on the machine peaked at 27.1 GiB, during the top's sign-off, and the largest
single process that was measured took 7.5 GiB (the conversion of the back-to-back power bench). Several sign-off runs at once have
run the machine out of memory (run S16). The top's sign-off copies the project when it starts,
so it must start after the partition's report exists, as `make signoff` does.

## RTL freeze

The RTL is frozen at commit 97c4fa9. Two changes followed, and at four lanes both levels still
synthesize to the same netlists cell for cell: the lane-count configurations (runs L1 and L2),
and the joint estimator's register arrays, made one-dimensional so that the register check can
pair them (runs R1 and R2), which renamed 288 register bits only. The outlines are the
partition's 85.104 x 233.010 um (19,830.1 um2) and the top's 534.544 x 267.840 um
(143,172.3 um2), held as goals of the sign-off runs. After the freeze an RTL change needs a
reason from a report, a review or a failing test. Release 1.1 adds the SRAMs' clock gates and
their assertions to `window_bank` (commit 5b12bd8), for the SRAMs' free-running clocks that
made about 29 mW of the partition's 62.0 mW in run S6; the partition then synthesizes to 46,091
cells, the two gates of each bank more. Release 1.3 takes BEAM_DISABLE into `register_file`,
`scheduler` and `sic_top`, exactly the patch that release 1.2 signed off as a metal-only change
(`eco/rtl.patch` of commit 9dea135), for the all-layer mask set. Release 1.4 changes three
things, each for a test that failed at the ports (run B11): `scheduler` rounds the stale margin
up at four and two lanes (commit 24b6096), because the limit was one word high for lengths
that are not a multiple of 32 or 16; `scheduler` counts the beats after a missing `rep_last`
and drops a packet whose estimate stream a lost flag took (commit 152506a), because a lost flag
in a cancel stream put every later packet out of step; and the cancellation terms travel from
`amplitude_scale` through `term_gather` and `word_align` to `window_bank` with 17 bits a
component (commit 8d51e1e), because a term saturated to 16 bits changed the residual. The
partition then synthesizes to 46,116 cells and the top to 35,042. Release 1.5 changes
`scheduler` alone (commit c328d35), for six tests that failed at the ports (run B12): the beats
after a missing `rep_last` are counted in the streams of a dropped packet too, and a cancel
stream's count waits for the next well-formed descriptor, because a lost flag there still put
every later packet out of step. The top then synthesizes to 35,311 cells, 32 registers more.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Self-checking top-level testbench (its own README lists the runs) |
| `model/` | Bit-exact reference model and the generators of `tests/cases/` and `rtl/loss_table.sv` |
| `tests/` | Generated cases, planted RTL faults of the bench, mutant patches and proof harnesses, the scan shift and the reset testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, macros, pins, power grid, scan, spare cells, placement, clock tree, routing, ECO and GDS scripts |
| `scripts/` | Own checks and reports: floorplan targets, Vt share, slack, flat timing, budgets and budget use, clock insertion and skew, IR shares, hand-off, risk analyses and pictures |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `eco/` | The metal-only ECO of release 1.2, kept as it runs at commit 9dea135 with `flow/eco_beam_disable.tcl`, `scripts/eco_nets.py`, `designs/sic_top_eco.json` and `signoff/sic_top_eco.toml`; no target of this release reads them |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Plan, interface specification, integration notes and design review |
| `views/` | Generated hand-off views of the partition and the scan chains of both levels |
| `runs/` | Run table and records, and `signoff.csv` that the sign-off runs recorded |
| `tools/` | Everything that names a particular tool |

## Open items

- `signoff/pending` lists the project's own open items; the sign-off command has none open.
  Three north port groups use more time outside the partition than their budgets leave in the
  worst instance: beam inputs 401.0 of 400 ps, residual inputs 330.4 of 330 ps and residual
  outputs 336.6 of 330 ps (run F10; 450.4, 385.9 and 344.6 ps in release 1.2). They stay after
  three attempts (run P16), and flat timing meets there. The top's placed design misses by
  -8.3 ps with ideal clocks on a scan input that the clock tree stage repairs (run G4); the
  routed top has +24.5 ps in the flow.
- The partitions' registers lie 18.1 to 25.3 ps ahead of the top's mean at SS (run O3, within
  the 37 ps limit), because the top's clock stage found them within half a delay buffer of its
  aim and added none. The partition views then read the north ports up to 23.5 ps apart from
  flat timing (run F10), and two top input paths keep +2.9 to +6.0 ps of flat hold, where the
  top's own timing gives them +10 ps at least (run A4).
- Under sustained back-to-back traffic both levels are over their power targets: a partition
  draws 68.0 to 68.1 mW against 48 mW and the top with its six partitions 424.8 mW against 300 mW
  at TT (run W4; 67.9 to 68.0 and 424.5 mW in release 1.3, run W1). The targets are met over the
  workload, which sign-off measures. The static IR drop under that traffic stays within its
  shares (run W4: both levels together 1.31% on VDD and 1.04% on VSS of 3%, with the SRAMs at
  full access). The SRAM clock load still steps by about
  87 mW on one edge at the first cancel read in all six partitions, which neither the testbench
  nor sign-off checks, and the drop was read static only (integration notes, 'Power').
- Release 1.2 has no single passing release run: S14 on 83e554c failed the ECO top's gate-level
  workload check, corrected in 9dea135 and passed there in S15, and S16 on 9dea135 lost the ECO
  top's sign-off to the machine's out-of-memory killer while other runs shared the machine. A
  release run of 9dea135 alone on the machine remains to be made; it was not started after S18,
  because it could not have ended in the time left.
- Release 1.3's release run S18 passed every sign-off check and every own script that it ran on
  one clean build of b3a11b3 alone on the machine, but in two parts: the own scripts' loop was
  stopped after the mutant proof's fault run, and the rest ran in the same build as separate
  make runs, since in series they would have taken about three hours more. The lane and
  alignment fault runs of the bench did not finish there (they passed in O1). An uninterrupted
  run takes about seven hours here. Running the own scripts side by side in `make signoff` would
  shorten it; that change was not made in releases 1.4 and 1.5, which add no work beyond their
  repairs.
- Releases 1.4 and 1.5 have no release run with `--release` on their release commits. The
  sign-off of release 1.5 (S20) ran with `--record` on the layouts of G4 at both levels, and its
  own scripts (O3) in make runs beside it, all on one build whose design inputs are those of
  commit b570a44; release 1.4's likewise (S19, O2 on ccc76ca). The sign-off command refuses
  `--release` with `--record`, and a release run must be on a figure record that is already
  committed.
- The bench's own list of what it does not cover is in `tb/README.rst`, 'Not covered'. Among
  them: a drop decided on the fourth or fifth edge after a BEAM_DISABLE write, which takes the old
  set and cannot be seen at the ports; a start on those edges after a write made while every bit
  was 0, for which Interface gives no set; and the boundary sweeps' writes of 0, which meet starts
  of one clock parity only (the commit sweeps of 0 cover both). A run stops after 25 failures,
  so a fault that breaks several cases can hide the later ones; only the commit sweeps are
  ordered ahead of the boundary sweeps for that reason.
- A disabled beam whose samples stop falls behind the others in its committed count and must
  stay disabled until a core reset (Interface, 'Beam disable'); nothing in the hardware
  enforces it.
- The top testbench compiles to two C++ files of about 44 MB each, and every sign-off check that
  builds it (bench, activity, coverage, mutants, gate-level runs) takes tens of minutes to
  compile; the partition's sign-off took 82 minutes and the top's 99 at twelve threads alone on
  the machine (S18), and 90 and 103 minutes at eleven threads beside the own scripts (S20). The
  twelve bench runs took 25.9 s in the partition's run and 37.0 s in the top's, on a loaded
  machine, against the 40 s that the sign-off bench allows; `replica_errors` now simulates
  106,600 cycles. CI therefore runs the
  bench of both levels through `signoff` but no longer its coverage and mutant runs, which a CI
  run (CI11) had not finished after 107 minutes for the partition alone on the shared machine;
  they run in `make signoff`.
- The kit's 256x64 SRAM has no layout, so it stands in the partition's GDS as its LEF view, and
  its Liberty is typical only (derated by 10%); figures that rest on it are estimates. ASAP7 has
  no LVS deck, so LVS traces metal to the cells' pins without extracting devices, and the DRC
  deck runs on a sample of the die's windows.
- Three control mutants survive in the partition (run S20), as in releases 1.0 to 1.4, and one
  mutant outside the control logic survives in the top (run S20), as in release 1.1. Proof runs
  of two of the earlier survivors ended with no answer, and two were not run (runs B5, B6). Run
  B9 traced four of them to the ports and found no input that Interface allows under which a
  port changes; nothing was proved, so they stay survivors.
- Interface now settles the outcomes that the bench cases of run B5 met (run B8), but gives
  the clear's timing for CNT_DESC_ERR only, and no bench case sends a second packet after a
  stale stream before the next core reset.
- Flat timing was not run at TT.
- No mutant of the draw fell on the SRAMs' gates; a gate tied open is shown failing only by
  the RTL assertion in `make sram-duty-fault`, which sign-off's mutant runs do not carry.
- The partition's hold repairs keep no setup margin. Hold buffers on the scan inputs set the
  partition's worst setup slack, +7.4 ps in release 1.3 (run A1) and +5.1 ps in releases 1.4 and
  1.5 (runs S19, S20, A3). Giving every hold repair a setup margin (Plan, 'Hold repair') stays
  for a later layout of the partition, which releases 1.4 and 1.5 did not lay out anew.
- CNT_SAT does not count a residual that saturates only because a term above 65,535 was clipped
  to 17 bits against a sample of 32,767 (Interface, 'Numeric formats'); the residual itself is
  right. Carrying the whole 18-bit term would count it, at about 67 um2 more of the partition's
  cells in the fixed outline (run G3).
- If an SRAM must run ungated after tape-out, the metal-only change that Plan gives for it has
  not been tried on releases 1.4 and 1.5.
- Lane counts 3 and 2 were simulated in full (run L3) and the partition synthesized (run L4) in
  release 1.1, with no layout or sign-off. The runs `descriptors` and `exact` pass at 3 and 2
  lanes in release 1.4 (run B11) and `replica_errors` in release 1.5 (run B12), and the rest of
  the bench was not run there again.
- Synthesis gives more cells than planned (46,108 in the partition against 42,000, 35,305 in
  the top against 30,000, sign-off's counts), within the locked ceilings. The plan's Sizes
  section gives them by unit for release 1.0 (runs S2 and S4).
