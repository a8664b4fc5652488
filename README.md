# Sabie-SIC joint interference canceller

Sabie-SIC is the six-beam joint interference canceller of a satellite IoT gateway ASIC, in
ASAP7 at 1.35 GHz. It keeps the last 4,096 samples of each of six beams in SRAM and subtracts
a scaled, rotated and Doppler-shifted copy of each decoded packet from every beam that carries
it, with one Doppler estimate shared by the beams. One beam partition, `sic_beam` (eight
256x64 SRAMs), is hardened once and placed six times under the top level, `sic_top`, which
holds the descriptor queue, the scheduler, the replica broadcast, the joint estimator and the
register file.

![Placed and routed top level, supplies hidden: six partitions in a row over the south logic strip](doc/images/sic_top_placement.png)

Both levels are routed to GDS with no router violation, and both are signed off: the
partition's whole sign-off run ended with SIGNOFF PASS (run S6), and so did the top's, with the
partition as its hardened block (run S7). Flat timing of both levels meets in all six
instances in functional mode (run F5). The release run S9, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of the release commit, rebuilt both levels and
ended with SIGNOFF PASS at both levels under the release bars and every own script passed. Its
figures equal those of S6, S7 and F5, which the table below gives.

## Release 1.0

Release 1.0 holds the RTL at four lanes per beam, its testbench, the constraints of both modes,
the flow from synthesis to GDS at both levels with its ECO stage, the partition's views, the
sign-off configurations and the run records. Lane counts 2 and 3 are RTL configurations with
their bench and synthesis figures (runs L1 and L2). The released layout is the four-lane one,
the only count that meets 576 cycles. `make signoff` rebuilds everything from a clean checkout
and runs the command on both levels and every own script; `make handoff` then writes the
hand-off views. The integration notes are `doc/handoff.rst`.

Release 1.0 is commit 16e8f0b, tagged `v1.0`. The release run S9 ran on it from a clean clone
in 87.5 minutes at six threads, and CI passed on it (run CI6). The commits after the tag change
run records and this README only.

| Hand-off (`build/handoff/LEVEL/`, listed with sizes and SHA-256 in `MANIFEST.csv`) | Level |
|---|---|
| GDS, DEF, netlist with and without supply pins, SPEF for SS, TT and FF | both |
| SDC of each mode (`constraints/`), scan chains traced from the final database | both |
| LEF and Liberty at SS, TT and FF with the clock latency of the views | partition |

The partition's LEF and timing views and both levels' scan chains are also committed under
`views/`, and the sign-off's rebuilt check holds them equal to the built ones.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS with 5% OCV, hold at FF, both modes | 740.7 ps | partition +17.0 ps setup, +5.7 ps hold (sign-off) | S6 |
| | | top +21.4 ps setup, +3.9 ps hold (sign-off, partitions by their views) | S7 |
| Flat timing, all six instances, extracted, functional mode | meets | +4.7 ps setup at SS, +8.1 ps hold at FF | F5 |
| Flat timing, shift mode | meets | every instance meets; the top's forwarded clock misses hold by 21.3 ps (listed) | F5 |
| Port budgets, one set for all six instances | top within them | 9 of 12 groups; beam inputs 434 of 400 ps, residual inputs 349 of 330, residual outputs 341 of 330 (listed) | P16, F5 |
| Port budgets rebudgeted once from the first flat run | one table | 4 of 12 port groups raised; table in `doc/plan.rst` and `runs/` | F1, F2 |
| Throughput at L = 1,024 | 576 cycles | 568 cycles (`bench_packet_cycles`) | S6, S7 |
| Pass timing by offset alignment, 4, 3 and 2 lanes | Interface, 'Scheduling' | cancel start at most 53, 56 and 56 cycles (limits 54, 58, 58); bench case `alignment` | B7, S9 |
| Cancellation depth, clean packet | 50 dB | 59.3 dB worst over 19 packet beams | bench `depth` |
| Partition utilization at start | 66% | 65.97% at RTL freeze, 66.15% for the final netlist | P8, S6 |
| Partition outline | 19,830.1 um2 (goal) | 85.104 x 233.010 um, 19,830.1 um2 | S6 |
| Top outline | about 2:1, channels at most 8 um, 143,172.3 um2 (goal) | 534.544 x 267.840 um (2.00:1), 143,172.3 um2, channels 3.984 um | S7 |
| Routing layers | partition M1 to M6, top M1 to M7 | as limited; top supply on M9 | S6, S7 |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | `make checks` |
| Static IR drop | 1% partition, 2% top, 3% together | partition 0.26%, top 0.82% (sign-off); own estimate of both together VDD 0.51%, VSS 0.49% | S6, S7, `make ir-share` in S9 |
| Partition registers against the top's | within 5% of the period | -14.9 to +0.2 ps at SS, -4.2 to +7.0 ps at FF; top insertion 423 to 443 ps at SS, partition 240 to 305 ps | `make clock-report` |
| Router violations, unrouted nets | none | 0 and 0 at both levels | S6, S7 |
| DRC and LVS | no class beyond a stock block's | pass at both levels (sampled DRC windows, LVS by tracing); two more draws of the partition's windows and one of the top's also pass | S6, S7, S9 |
| Equivalence of the final netlist with the RTL | proved | proved at both levels | `make equivalence` |
| Register check of the final netlist against the RTL | every register | every register paired at both levels, nothing listed as retimed | S6, S7 |
| Bench coverage, lines and branches | 90% | partition 100% and 100%, top 99.7% and 98.9% | S6, S7 |
| Mutants caught, all and control | 85% and 70% | partition 100% and 85%; top 96.7% and 100% | S6, S7 |
| Scan chains | 8 a partition, 4 at the top | 8 of 859 flops; all 52 shift through the final netlists | `make scan-shift` |
| Control outputs after reset from X | known | known from reset cycle 7 of 16 | `make reset-x` |
| Spare cells | about 1% of cell area | 46 groups (0.94%) in the partition, 39 (0.96%) at the top | P17 |
| Cells, partition (planned 42,000, lock 84,000) | | 46,089 synthesized, 53,374 placed and routed; by unit in Plan, 'Sizes' | S6 |
| Cells, top of its own (planned 30,000, lock 60,000) | | 34,498 synthesized (sign-off's count), 41,962 placed and routed; 309,705 at all levels | S7 |
| Power at TT, sustained workload | | partition 62.0 mW; top with its six partitions 383.3 mW | S6, S7 |
| Lanes per beam | 2 to 4 | 4 built and signed off; 3 and 2 pass the top testbench (packet_cycles 742 and 1,082 against 746 and 1,088) and synthesize to 38,340 and 29,702 partition cells, not laid out | L2, L1 |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the
project's sign-off and judges every level. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: both levels through detailed route, the ECO stage and GDS; the floorplan, Vt, placed and routed slack checks (negative slack, router violations and unrouted nets fail unless `signoff/pending` lists them); `signoff --early` on each placed level; the bench, coverage and mutants through `signoff`; equivalence of each final netlist with the RTL; the scan shift through every chain and the four-state reset run. Each own check has a run that must fail on a bad input. |
| `make signoff` | Every level from a clean checkout to GDS, the hand-off views, the whole sign-off run of the partition and then the top (`SIGNOFF_FLAGS=--release` for the release bars), and the own scripts: checks, routed checks, equivalence, scan shift, reset run, flat timing with its checks, clock report, IR shares, hand-off, risks and the fault runs. |
| `make gds-sic_top` | Both levels to GDS, with the partition's views in between |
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
reason from a report, a review or a failing test.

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
| `views/` | Generated hand-off views of the partition and the scan chains of both levels |
| `runs/` | Run table and records, and `signoff.csv` that the sign-off runs recorded |
| `tools/` | Everything that names a particular tool |

## Open items

- `signoff/pending` lists the project's own open items; the sign-off command has none open.
  - Three north port groups use more time outside the partition than their budgets leave in
    the worst instance: beam inputs 434.2 of 400 ps, residual inputs 349.0 of 330 ps and
    residual outputs 340.5 of 330 ps, after three attempts (run P16). Flat timing meets there.
  - In flat timing of shift mode the forwarded AXI clock misses hold by 21.3 ps at SS and
    12.3 ps at FF, counted from a partition register that the chip-wide mean picks; the top's
    own sign-off meets it by 20.2 ps (runs F5, S7).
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
- Lane counts 3 and 2 are simulated and synthesized only, with no layout or sign-off, and the
  coverage and mutant runs were not made for them (runs L1 and L2).
- Synthesis gives more cells than planned (46,089 in the partition against 42,000, 34,498 in
  the top against 30,000), within the locked ceilings. The plan's Sizes section gives them by
  unit.
