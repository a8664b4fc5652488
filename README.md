# Sabie-SIC joint interference canceller

Sabie-SIC is the six-beam joint interference canceller of a satellite IoT gateway ASIC, in
ASAP7 at 1.35 GHz. It keeps the last 4,096 samples of each of six beams in SRAM and subtracts
a scaled, rotated and Doppler-shifted copy of each decoded packet from every beam that carries
it, with one Doppler estimate shared by the beams. One beam partition, `sic_beam` (eight
256x64 SRAMs), is hardened once and placed six times under the top level, `sic_top`, which
holds the descriptor queue, the scheduler, the replica broadcast, the joint estimator and the
register file.

![Routed top level: six partitions in a row over the south logic strip](doc/images/sic_top_routed.png)

Both levels are routed to GDS with no router violation, and flat timing of both levels meets
in all six instances (run F3). Both levels are signed off. The partition's whole sign-off run
ended with SIGNOFF PASS (run S2), and so did the top's, with the partition as its hardened
block (run S4). `make signoff` from a clean checkout repeats both with the same figures and
passes every own script (run S5).

## Targets and results

Each figure names the run that made it; the records are in `runs/`. The final layouts are
those of commit 55744fd, whose flow gives the same figures on every run at a fixed thread
count.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS with 5% OCV, hold at FF, both modes | 740.7 ps | partition +14.9 ps setup, +9.8 ps hold (sign-off) | S2 |
| | | top +17.9 ps setup, +6.2 ps hold (sign-off, partitions by their views) | S4 |
| Flat timing, all six instances, extracted | meets | +4.1 ps setup at SS, +9.4 ps hold at FF | F3 |
| Port budgets rebudgeted once from the first flat run | one table | 4 of 12 port groups raised; table in `doc/plan.rst` and `runs/` | F1, F2 |
| Throughput at L = 1,024 | 576 cycles | 568 cycles (`bench_packet_cycles`) | S2, S4 |
| Cancellation depth, clean packet | 50 dB | 59.3 dB worst over 19 packet beams | bench `depth` |
| Partition utilization at start | 66% | 65.97% at RTL freeze, 66.15% for the netlist after the rebudget | P8, P15 |
| Partition outline | fixed at RTL freeze | 85.104 x 233.010 um, 19,830.1 um2 | P8 |
| Top outline | about 2:1, channels at most 8 um | 534.544 x 267.840 um (2.00:1), 143,172.3 um2, channels 3.984 um | P13 |
| Routing layers | partition M1 to M6, top M1 to M7 | as limited; top supply on M9 | S2, S4 |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | `make checks` |
| Static IR drop | 1% partition, 2% top, 3% together | partition 0.26% (sign-off); top 0.82% (sign-off); own estimate of both together VDD 0.54%, VSS 0.49% | S2, S4, `make ir-share` |
| Partition registers against the top's, insertion delay | within 5% of the period | furthest +10.2 ps at SS and +15.1 ps at FF; top insertion 398 to 416 ps at SS, partition 229 to 289 ps | `make clock-report` |
| Router violations, unrouted nets | none | 0 and 0 at both levels | P15 |
| DRC and LVS | no class beyond a stock block's | pass at both levels (sampled DRC windows, LVS by tracing) | S2, S4 |
| Equivalence of the final netlist with the RTL | proved | proved at both levels | `make equivalence` |
| Bench coverage, lines and branches | 90% | partition 100% and 100%, top 99.4% and 98.7% | S2, S4 |
| Mutants caught, all and control | 85% and 70% | partition 100% and 80%; top 96.7% and 100% | S2, S4 |
| Scan chains | 8 a partition, 4 at the top | 8 of 859 flops; all 52 shift through the final netlists | `make scan-shift` |
| Control outputs after reset from X | known | known from reset cycle 7 of 16 | `make reset-x` |
| Cells, partition (planned 42,000, lock 84,000) | | 46,089 synthesized, 54,674 placed and routed; by unit in Plan, 'Sizes' | S2 |
| Cells, top of its own (planned 30,000, lock 60,000) | | 34,929 synthesized, 42,053 placed and routed; 310,136 at all levels | S4 |
| Power at TT, sustained workload | | partition 61.8 mW; top with its six partitions 382.0 mW | S2, S4 |
| Lanes per beam | 2 to 4 | 4 built and signed off; 3 and 2 pass the top testbench (packet_cycles 742 and 1,082 against 746 and 1,088) and synthesize to 38,340 and 29,702 partition cells, not laid out | L2, L1 |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the
project's sign-off and judges every level. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: both levels through detailed route, the ECO stage and GDS; the floorplan, Vt, placed and routed slack checks (negative slack, router violations and unrouted nets fail unless `signoff/pending` lists them); `signoff --early` on each placed level; the bench, coverage and mutants through `signoff`; equivalence of each final netlist with the RTL; the scan shift through every chain and the four-state reset run. Each own check has a run that must fail on a bad input. |
| `make signoff` | Every level from a clean checkout to GDS, the whole sign-off run of the partition and then the top, and the own scripts: checks, routed checks, equivalence, scan shift, reset run, flat timing with its budget table, clock report and IR shares. |
| `make gds-sic_top` | Both levels to GDS, with the partition's views in between |
| `make flat` | Flat timing of both levels at SS and FF, and the port budget table |
| `make bench-sic_top LANES=3` | The top testbench at another lane count (2 or 3), with its own build folder `build/lanes_N`; `make synth-sic_beam LANES=3` synthesizes the partition there |
| `make modules-sic_beam` | The partition's synthesized cells by unit |
| `make routed-pictures` | The pictures of the final layouts in `doc/images/` |
| `python3 model/sic_run.py depth` | The reference model's cancellation-depth study |

`build/` holds every result and is never committed. The hand-off views of each level are in
`build/LEVEL/`: `final.gds`, `final.def`, `final.v`, `reports/final.spef`, and for the
partition `views/sic_beam.lef` and `routed_views/sic_beam_{slow,typical,fast}.lib`. The
constraints are `constraints/LEVEL_{func,shift}.sdc`.

## RTL freeze

The RTL is frozen at commit 97c4fa9. The later commits to `rtl/` add the two- and three-lane
configurations, and at four lanes both levels still synthesize to the same netlists, byte for
byte (runs L1 and L2). The outlines that the 66% start and the 2:1 top give are the partition's
85.104 x 233.010 um (19,830.1 um2) and the top's 534.544 x 267.840 um (143,172.3 um2). After the
freeze an RTL change needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Self-checking top-level testbench (its own README lists the runs) |
| `model/` | Bit-exact reference model and the generators of `tests/cases/` and `rtl/loss_table.sv` |
| `tests/` | Generated cases, the scan shift and the reset testbenches |
| `constraints/` | SDC by level and mode, and the top's flow-only hold additions |
| `flow/` | Floorplan, macros, pins, power grid, scan, placement, clock tree, routing, ECO and GDS scripts |
| `scripts/` | Own checks and reports: floorplan targets, Vt share, slack, flat timing and budgets, clock insertion and skew, IR shares |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Plan, interface specification and design review |
| `runs/` | Run table and records, and `signoff.csv` that the sign-off runs recorded |
| `tools/` | Everything that names a particular tool |

## Open items

- `signoff/pending` is empty: both levels passed their whole sign-off runs (S2, S4).
- The kit's 256x64 SRAM has no layout, so it stands in the partition's GDS as its LEF view, and
  its Liberty is typical only (derated by 10%); figures that rest on it are estimates. ASAP7 has
  no LVS deck, so LVS traces metal to the cells' pins without extracting devices, and the DRC
  deck runs on a sample of the die's windows.
- Four control mutants survive in the partition and one in the top. Each is analysed in
  `runs/b2_mutants.rst`; five of them change no output that the interface lets a test observe.
- Not tested by the bench: offsets past 65,536 samples, a counter clear meeting an increment in
  one cycle, a read and write accepted on one edge, cancel-stream length faults, a remodulator
  that keeps sending an old stream after a core reset (`tb/README.rst`).
- Flat timing was not run in shift mode or at TT.
- Lane counts 3 and 2 are simulated and synthesized only, with no layout or sign-off, and the
  coverage and mutant runs were not made for them (runs L1 and L2).
- Synthesis gives more cells than planned (46,089 in the partition against 42,000, 34,929 in the
  top against 30,000), within the locked ceilings. The plan's Sizes section gives them by unit.
