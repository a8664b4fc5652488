# Sabie-SIC joint interference canceller

Sabie-SIC is the six-beam joint interference canceller of a satellite IoT gateway ASIC, in
ASAP7 at 1.35 GHz. It keeps the last 4,096 samples of each of six beams in SRAM and subtracts
a scaled, rotated and Doppler-shifted copy of each decoded packet from every beam that carries
it, with one Doppler estimate shared by the beams. One beam partition, `sic_beam` (eight
256x64 SRAMs), is hardened once and placed six times under the top level, `sic_top`, which
holds the descriptor queue, the scheduler, the replica broadcast, the joint estimator and the
register file.

![Placed and routed top level, supplies hidden: six partitions in a row over the south logic strip](doc/images/sic_top_placement.png)

Release 1.2 adds BEAM_DISABLE, a register that takes beams out of cancellation, as a
metal-only ECO of the routed top of release 1.1: 75 of the top's 507 spare cells are rewired,
and no cell is added, removed, moved or resized. The partition is that of release 1.1. The
ECO top passed every sign-off check (run S13, in parts), flat timing of both levels meets in
both modes (run F7), and the ECO's netlist is proved equal to the patched RTL (run E1). The release run of
1.2 (S14) gave SIGNOFF PASS for the partition and the release 1.1 top and passed every own
script, and the ECO top passed 31 of its 32 checks there. Its gate-level workload check failed
on a bench check stricter than Interface, which commit 9dea135 corrected, and the function
checks then passed on that commit (run S15). Release 1.2 is thus not signed off by a single
release run.

## Release 1.2

What changed against release 1.1:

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

Release 1.2 is commit 9dea135, tagged `v1.2`. Its release run, `make NUM_CORES=8 signoff
SIGNOFF_FLAGS=--release` from a clean clone, was made on commit 83e554c, whose flow and RTL are
the same and whose bench lacks only the correction of the workload's gap check (run S14, 195
minutes); run S15 made the bench, coverage, mutants and gate-level checks of the ECO top on
9dea135 (bench 15 of 15, coverage 99.7% of lines and 99.0% of branches, mutants 29 of 30 and 20
of 20, gate runs 24 of 24). CI on commit c1dc828 passed (run CI10). The figures of this release
come from the layouts of that flow (runs E1, S13, F7, S14). Release 1.1 stays buildable: from commit 4cfe7dc (tag `v1.1`), and in this
release's make, whose flow builds the release 1.1 top unchanged as the ECO's start and signs
it off before the ECO top. Release 1.0 stays buildable from commit 16e8f0b (tag `v1.0`).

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

Release 1.1 is commit 4cfe7dc, tagged `v1.1`. Its release run, `make NUM_CORES=6 signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit, ended with SIGNOFF PASS at both
levels and every own script passing, and repeated the figures of runs G1, S10, S11 and F6
exactly (run S12, 107.4 minutes); CI on the same commit passed (run CI7). The figures of this
README come from the layouts of that commit's flow (runs G1 and S12) and from the sign-off
records S10 and S11, made on the same layouts. The commits after the tag change the run
records and this README only. Release 1.0 stays buildable from commit 16e8f0b (tag `v1.0`),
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

Each figure names the run that made it; the records are in `runs/`. The top's figures are those
of the ECO top of release 1.2 where a row says so, the rest those of release 1.1;
`runs/s10_s11_gated_signoff.rst` sets release 1.1 against release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS with 5% OCV, hold at FF, both modes | 740.7 ps | partition +21.7 ps setup, +3.7 ps hold (sign-off) | S10 |
| | | top +35.8 ps setup, +7.6 ps hold (sign-off, partitions by their views) | S11 |
| | | ECO top +35.8 ps setup, +7.0 ps hold | S13 |
| Flat timing, all six instances, extracted, functional mode | meets | +15.3 ps setup at SS, +8.1 ps hold at FF, with the release 1.1 top and with the ECO top | F6, F7 |
| Flat timing, shift mode | meets | +17.4 ps hold at SS, +8.1 ps at FF, the forwarded clock described as a generated clock, with both tops | F6, F7 |
| Port budgets, one set for all six instances | top within them | 8 of 12 groups; beam inputs 449.7 of 400 ps, beam outputs 401.9 of 400, residual inputs 385.2 of 330, residual outputs 343.9 of 330 (listed); with the ECO top 450.4, 402.6, 385.9 and 344.6 ps | P16, F6, F7 |
| Port budgets rebudgeted once from the first flat run | one table | 4 of 12 port groups raised; table in `doc/plan.rst` and `runs/` | F1, F2 |
| Power at TT over the testbench workload | partition 48 mW, top 300 mW | partition 35.15 mW (SRAMs 27.43 mW of it); top with its six partitions 222.14 mW, ECO top 222.15 mW | S10, S11, S13 |
| SRAM clock gating | each SRAM clocked only on its accesses | enable duty 7.93% over the workload; every gated pulse on an enabled edge | D1, `make sram-duty` |
| SRAM clocks and their paths | read and hold slack | clocks 11 to 27 ps after the registers' mean at SS; read slack at least 21.1 ps, input hold at least 8.2 ps; 1,611 hold buffers (2,399 in 1.0) | G1, `make sram-paths` |
| Throughput at L = 1,024 | 576 cycles | 568 cycles (`bench_packet_cycles`) | S10, S11 |
| Pass timing by offset alignment, 4, 3 and 2 lanes | Interface, 'Scheduling' | cancel start at most 53, 56 and 56 cycles (limits 54, 58, 58); bench case `alignment` | B7, S10 |
| Cancellation depth, clean packet | 50 dB | 59.3 dB worst over 19 packet beams | bench `depth` |
| Partition utilization at start | 66% | 65.97% at RTL freeze, 66.13% for the final netlist | P8, G1 |
| Partition outline | 19,830.1 um2 (goal) | 85.104 x 233.010 um, 19,830.1 um2 | S10 |
| Top outline | about 2:1, channels at most 8 um, 143,172.3 um2 (goal) | 534.544 x 267.840 um (2.00:1), 143,172.3 um2, channels 3.984 um | S11 |
| Routing layers | partition M1 to M6, top M1 to M7 | as limited; top supply on M9 | S10, S11 |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | `make checks` |
| Static IR drop | 1% partition, 2% top, 3% together | partition 0.29%, top 0.65% (sign-off, workload); own estimate of both together with the SRAMs at full access VDD 0.50%, VSS 0.46% | S10, S11, `make ir-share` |
| Partition registers against the top's | within 5% of the period | +1.5 to +6.0 ps at SS, up to +14.6 ps at FF; top insertion 399 to 426 ps at SS, partition 244 to 287 ps | `make clock-report` |
| Router violations, unrouted nets | none | 0 and 0 at both levels | S10, S11 |
| DRC and LVS | no class beyond a stock block's | pass at both levels (sampled DRC windows, LVS by tracing) | S10, S11 |
| Equivalence of the final netlist with the RTL | proved | proved at both levels, and the ECO top's netlist against the patched RTL | `make equivalence`, E1 |
| Register check of the final netlist against the RTL | every register | every register paired at both levels, nothing listed as retimed; the top's check left 368 of 25,596 compare points (the estimator's multiplier products) on 20,000 random cycles rather than a proof, as release 1.0 left 374 (run R2), which the equivalence proof of the whole netlist covers | S10, S11 |
| Bench coverage, lines and branches | 90% | partition 100% and 100%, top 99.7% and 98.9%, ECO top 99.7% and 99.0% | S10, S11, S15 |
| Mutants caught, all and control | 85% and 70% | partition 100% and 85%; top 96.7% and 100%; ECO top 96.7% and 100% | S10, S11, S15 |
| Scan chains | 8 a partition, 4 at the top | 8 of 859 flops; all 52 shift through the final netlists, the ECO top's too (chain 1 of 2,022 flops) | `make scan-shift`, `make eco-scan-shift` |
| Control outputs after reset from X | known | known from reset cycle 7 of 16 | `make reset-x` |
| Spare cells | about 1% of cell area | 46 groups (0.94%) in the partition, 39 (0.96%) at the top; the ECO used 75 of the top's 507 | P17, E1 |
| BEAM_DISABLE as a metal-only ECO | no cell added, removed, moved or resized | 0, 0, 0, 0; ports, placement, base layers, pins, outline, clock tree and M8, M9 kept; 765 nets rerouted | S13 |
| Cells, partition (planned 42,000, lock 84,000) | | 46,091 synthesized, 52,484 placed and routed; by unit in Plan, 'Sizes' | S10 |
| Cells, top of its own (planned 30,000, lock 60,000) | | 35,206 synthesized (sign-off's count), 42,444 placed and routed; 310,845 at all levels | S11 |
| Lanes per beam | 2 to 4 | 4 built and signed off; 3 and 2 pass the top testbench (packet_cycles 742 and 1,082 against 746 and 1,088) and synthesize to 38,340 and 29,413 partition cells with the clock met by synthesis' estimate, not laid out | L3, L4 |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the
project's sign-off and judges every level. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: both levels through detailed route, the ECO stage and GDS, then the release 1.2 ECO through detailed route with its proof, patched bench and checks; the floorplan, Vt, placed and routed slack checks (negative slack, router violations and unrouted nets fail unless `signoff/pending` lists them); `signoff --early` on each placed level; the bench, coverage and mutants through `signoff`; equivalence of each final netlist with the RTL; the scan shift through every chain and the four-state reset run. Each own check has a run that must fail on a bad input. |
| `make signoff` | Every level from a clean checkout to GDS, the hand-off views, the whole sign-off run of the partition, the release 1.1 top and then the ECO top (`SIGNOFF_FLAGS=--release` for the release bars), and the own scripts: checks, routed checks, equivalence, scan shift, reset run, SRAM paths and duty, flat timing with its checks, clock report, IR shares, hand-off, risks and the fault runs. |
| `make gds-sic_top` | Both levels to GDS, with the partition's views in between |
| `make eco-top`, `make eco-gds` | The release 1.2 ECO on the routed top of release 1.1, and its GDS, in `build/sic_top_eco/` |
| `make eco-equivalence`, `make eco-bench`, `make eco-flat` | The ECO's proof against the patched RTL, the patched bench through `signoff`, and flat timing of the ECO top |
| `make sram-duty`, `make sram-paths` | Each SRAM's enable duty and gated clock pulses in the workload run; each SRAM's clock arrival, read and hold slack and gate cell at a layout stage (`SRAM_STAGE`, default the final one) |
| `make flat` | Flat timing of both levels in both modes at SS and FF, the budget table, the budget-use check and the views comparison |
| `make handoff` | The hand-off views of both levels with their manifest; `make handoff-views` copies the committed ones to `views/` |
| `make risks` | The boundary wires by instance, the partition's congestion around the banks, and the pictures of `doc/images/` |
| `make bench-sic_top LANES=3` | The top testbench at another lane count (2 or 3), with its own build folder `build/lanes_N`; `make synth-sic_beam LANES=3` synthesizes the partition there |
| `make modules-sic_beam` | The partition's synthesized cells by unit |
| `make routed-pictures` | Pictures of the final layouts with their power grid, in `build/LEVEL/final.png` |
| `python3 model/sic_run.py depth` | The reference model's cancellation-depth study |

`build/` holds every result and is never committed. The hand-off views are written to
`build/handoff/`, and the constraints are `constraints/LEVEL_{func,shift}.sdc`.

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
cells, the two gates of each bank more.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Self-checking top-level testbench (its own README lists the runs) |
| `model/` | Bit-exact reference model and the generators of `tests/cases/` and `rtl/loss_table.sv` |
| `tests/` | Generated cases, mutant patches and proof harnesses, the scan shift and the reset testbenches |
| `constraints/` | SDC by level and mode, and the top's flow-only hold additions |
| `flow/` | Floorplan, macros, pins, power grid, scan, placement, clock tree, routing, ECO and GDS scripts |
| `scripts/` | Own checks and reports: floorplan targets, Vt share, slack, flat timing, budgets and budget use, clock insertion and skew, IR shares, hand-off, risk analyses and pictures |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Plan, interface specification, integration notes and design review |
| `views/` | Generated hand-off views of the partition and the scan chains of both levels and of the ECO top |
| `eco/` | The patches of release 1.2 (RTL, testbench, model), their fault patches, and the make include of the ECO's steps |
| `runs/` | Run table and records, and `signoff.csv` that the sign-off runs recorded |
| `tools/` | Everything that names a particular tool |

## Open items

- `signoff/pending` lists the project's own open items; the sign-off command has none open.
  - Four north port groups use more time outside the partition than their budgets leave in
    the worst instance: beam inputs 449.7 of 400 ps, beam outputs 401.9 of 400 ps, residual
    inputs 385.2 of 330 ps and residual outputs 343.9 of 330 ps (run F6), and 450.4, 402.6,
    385.9 and 344.6 ps with the ECO top of release 1.2 (run F7). The first, third and fourth
    stay after three attempts (run P16), and the beam outputs, 398.0 ps in release 1.0, moved
    with the rebuilt top. Flat timing meets there.
  - The placed top, on ideal clocks, misses setup by 15.9 ps in the joint estimator's Doppler
    products, which the tree, the repairs and the ECO close: the routed top meets with
    +31.3 ps (runs G1, S11).
- Release 1.2 has no single passing release run: S14 on 83e554c failed the ECO top's gate-level
  workload check, corrected in 9dea135 and passed there in S15.
- The bench does not catch an in-progress packet that follows a write made during it (a fault
  whose sums and BEAM_PARAM take the live register); a case with a write in the middle of an
  exact packet that does catch it was made but not taken into this release.
- BEAM_DISABLE (run B10): the workload's writes of 0 did not catch the fault of a hold on
  every write, which only the sweep in `beam_disable` catches; under the fault without the
  start hold that run stops at its failure limit before the case of a beam that joins
  unchecked, whose own message was seen only in a scratch copy; the sweep met the fourth and
  fifth edges after a write on one clock parity only; a drop's use of the old set on those
  edges cannot be seen at the ports and is not checked. The patched bench takes about 11 CPU
  seconds more than the released one.
- A disabled beam whose samples stop falls behind the others in its committed count and must
  stay disabled until a core reset (Interface, 'Beam disable'); nothing in the hardware
  enforces it.
- Few spare cells are left around the register file and the scheduler after the ECO (integration
  notes, 'Spare cells'); a further change of the control logic there would take cells from
  groups 30 to 60 um away.
- The kit's 256x64 SRAM has no layout, so it stands in the partition's GDS as its LEF view, and
  its Liberty is typical only (derated by 10%); figures that rest on it are estimates. ASAP7 has
  no LVS deck, so LVS traces metal to the cells' pins without extracting devices, and the DRC
  deck runs on a sample of the die's windows.
- Three control mutants survive in the partition, and one mutant outside the control logic in
  the top. Proof runs of two of the four earlier survivors ended with no answer, and two were
  not run (runs B5, B6). Run B9 traced all four to the ports and found no input that Interface
  allows under which a port changes, and simulated shadow copies of them on the bench's traffic;
  nothing was proved, so they stay survivors.
- Interface now settles the outcomes that the bench cases of run B5 met (run B8), but gives
  the clear's timing for CNT_DESC_ERR only, and no bench case sends a second packet after a
  stale stream before the next core reset.
- Flat timing was not run at TT.
- Power under sustained back-to-back traffic was not measured, because the released testbench
  has no such run; from the SRAMs' duty alone it comes to about 44 mW a partition, and the
  lanes' activity can take it past 48 mW (Plan, 'Power'). The SRAM clock load also steps by
  about 87 mW on one edge at the first cancel read in all six partitions, which neither the
  testbench nor sign-off checks (integration notes, 'Power').
- No mutant of the draw fell on the SRAMs' gates; a gate tied open is shown failing only by
  the RTL assertion in `make sram-duty-fault`, which sign-off's mutant runs do not carry.
- The partition's clock skew by sign-off's measure rose from 24.7 to 40.3 ps at SS: the 88
  registers under the eight leaf buffers whose input nets also carry an SRAM's clock gate arrive
  late, and the other 6,830 registers span 16.5 ps (run K3). Sign-off's clocks check passes.
  Driving each gate from a small buffer of its own, as release 1.0 drove each SRAM's clock pin,
  is the proposed remedy for a later release, not tried.
- Lane counts 3 and 2 are simulated (run L3) and the partition synthesized (run L4) in release
  1.1, with no layout or sign-off, and the coverage, mutant and equivalence runs were not made
  for them.
- Synthesis gives more cells than planned (46,091 in the partition against 42,000, 35,206 in
  the top against 30,000), within the locked ceilings. The plan's Sizes section gives them by
  unit.
