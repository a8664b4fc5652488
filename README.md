# Sabie-SIC joint interference canceller

Sabie-SIC is the six-beam joint interference canceller of a satellite IoT gateway ASIC, in
ASAP7 at 1.35 GHz. It keeps the last 4,096 samples of each of six beams in SRAM and subtracts
a scaled, rotated and Doppler-shifted copy of each decoded packet from every beam that carries
it, with one Doppler estimate shared by the beams. One beam partition, `sic_beam` (eight
256x64 SRAMs), is hardened once and placed six times under the top level, `sic_top`, which
holds the descriptor queue, the scheduler, the replica broadcast, the joint estimator and the
register file.

![Placed top level: six partitions in a row over the south logic strip](doc/images/sic_top_placed.png)

The design is **not signed off**. The partition is routed to GDS with no router violation; the
top is placed, has its clock tree and is globally routed, but misses setup by 49.8 ps there. No
whole sign-off run has been made yet. What is open is listed in `signoff/pending` and below.

## Targets and results

Figures from the flow through placement at commit `379f4cd` (runs P8, P9 and the clean-clone CI
run CI1 at `51f67dd`), the routing stages at commit `8bcb212` (runs P10 to P12), and the sign-off
bench and mutant checks of CI1. Run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS with 5% OCV | 740.7 ps | placed WNS +12.3 ps (partition), -25.0 ps (top) | P8 |
| Partition after routing, extracted | setup and hold met | +16.7 ps setup, +2.1 ps hold, 0 router violations | P11 |
| Top after clock tree and global route | setup and hold met | -49.8 ps setup, +9.9 ps hold, no overflow | P12 |
| Throughput at L = 1,024 | 576 cycles | 568 cycles (`bench_packet_cycles`) | B1 |
| Cancellation depth, clean packet | 50 dB | 59.3 dB worst over 19 packet beams | bench `depth` |
| Partition utilization at start | 66% | 65.97% | P8 |
| Top outline | about 2:1, channels at most 8 um | 534.6 x 267.8 um (2.00:1), 4 um channels | P8 |
| Partition outline | derived | 85.104 x 233.010 um | P8 |
| Partition cells (planned 42,000, lock 84,000) | | 46,157 synthesized, 50,719 placed | P8 |
| Top cells of its own (planned 30,000, lock 60,000) | | 33,486 synthesized, 37,979 placed | P8 |
| SLVT share | at most 28% | 0% at both levels | P8 |
| Partition IR drop | 1% | 0.89% (estimate at placement) | P7 |
| Equivalence of the placed netlist with the RTL | proved | proved at both levels | P9 |
| Bench coverage, lines and branches | 90% | passes at both levels | sign-off coverage check |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95% (top), 90% and 80% (partition) | sign-off mutant check |
| Scan chains | 8 a partition, 4 at the top | 8 of 859 flops; top 2,013 and 2,014 flops; all 52 shift | scan-shift |
| Control outputs after reset from X | known | known from reset cycle 7 of 16 | reset-x |
| Lanes per beam | 2 to 4 | 4 (2 and 3 not built) | |
| Sign-off DRC, LVS, IR drop, power, flat timing | | not run yet | |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's
sign-off and judges every level. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: both levels through placement, own floorplan, Vt and slack checks, `signoff --early` on each placed level, the bench, coverage and mutants through `signoff`, equivalence of each placed netlist with the RTL, the scan shift through every chain and the four-state reset run, each own check with a run that must fail on a bad input |
| `make all` | Both levels through placement, the partition's views, checks and pictures |
| `make gds-sic_beam`, `make groute-sic_top` | The clock tree, routing and GDS stages, outside CI |
| `python3 model/sic_run.py depth` | The reference model's cancellation-depth study |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Self-checking top-level testbench (its own README lists the runs) |
| `model/` | Bit-exact reference model and the generators of `tests/cases/` and `rtl/loss_table.sv` |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, macro and pin placement, power grid, scan and placement scripts |
| `scripts/` | Own checks: floorplan targets, Vt share |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Plan, interface specification and design review |
| `runs/` | Run table and records |
| `tools/` | Everything that names a particular tool |

## Open items

- No whole sign-off run, kit DRC or LVS at either level; the top is not detail-routed.
- The top's tree clocks its own registers about 110 ps after the partitions' registers, which
  costs most of its -49.8 ps on the inputs into the partitions (run P12).
- The top's worst placed path is inside the joint estimator, a product and a sum in one
  cycle (run P8).
- Only four lanes per beam are built.
- The kit's 256x64 SRAM has no layout, so it stands in the partition's GDS as its LEF view, and
  its Liberty is typical only (derated by 10%); figures that rest on it are estimates.
- Synthesis gives more cells than planned (46,157 in the partition against 42,000, 33,486 in
  the top against 30,000), within the locked ceilings.
- Flat timing across both levels has no script yet.
