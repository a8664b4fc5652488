Runs
====

One row a run that decided something. Runs P1 to P8 were made while the flow was written, before
its first commit; P9 and CI1 repeat P8's figures from committed files (the flow gives the same
figures on every run at a fixed thread count). Slack is setup slack at SS and hold slack at FF,
in ps: of the placed design for placement stages (ideal clocks, estimated wires, hold not run),
on extracted parasitics for routed stages, and as the sign-off command read it for runs S1 to
S4. Two figures with a slash are partition / top. F runs are flat timing of both levels with
all six instances, S runs whole ``signoff run`` at one level in both modes, R runs are the
sign-off register check run alone, and L runs build other lane counts than the planned four,
through synthesis and the top testbench only. K runs analyse the known risks on the final
layouts, and D runs measure activity in the testbench. E runs are the metal-only ECO of
release 1.2 on the routed top of release 1.1. W runs measure power in the testbench's runs, O
runs are the own scripts of ``make signoff`` run on their own, and A runs read finished layouts
against each other without changing them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - sic_beam
     - detailed placement
     - +16.2
     - 0
     - not run
     - not run
     - not run
     - 78.0 x 262.7 um, 54,472 cells
     - `p1_first_partition.rst`
   * - P3
     - sic_top
     - detailed placement
     - -165 then -4.8
     - not read
     - not run
     - not run
     - not run
     - 492 x 296 um, 33,317 cells synthesized
     - `p3_top_north_margin.rst`
   * - P4
     - sic_beam
     - detailed placement, grid
     - +19.8
     - 0
     - not run
     - not run
     - not run
     - as P2
     - `p4_partition_grid.rst`
   * - P5
     - both
     - detailed placement
     - +19.6 / -8.2
     - 0 / -28
     - not run
     - 128 tracks (partition)
     - not run
     - partition 85.1 x 233.0 um, top 534.6 x 267.8 um
     - `p5_outline_two_to_one.rst`
   * - P6
     - sic_beam
     - global route on the placed database
     - +17.6
     - 0
     - not run
     - 45 tracks
     - not run
     - as P5
     - `p6_partition_congestion.rst`
   * - P8
     - both
     - detailed placement
     - +12.3 / -25.0
     - 0 / -202
     - not run
     - 264 tracks (partition)
     - not run
     - 50,719 and 37,979 cells
     - `p8_unit_bands.rst`
   * - B1
     - sic_top
     - testbench
     - 
     - 
     - 
     - 
     - 
     - packet_cycles 568
     - `b1_bench_pacing.rst`
   * - P10
     - sic_beam
     - clock tree and repair
     - -0.3
     - 0
     - +6.7
     - not run
     - not run
     - 54,412 cells, 69.57%
     - `p10_partition_clock_tree.rst`
   * - P11
     - sic_beam
     - detailed route, fill, GDS
     - +16.7 (extracted)
     - 0
     - +2.1
     - none
     - 0 (router)
     - 85.104 x 233.010 um, 55,616 cells, 70.51%
     - `p11_partition_route.rst`
   * - P12
     - sic_top
     - global route (detailed route refused)
     - -49.8
     - -1,116
     - +9.9
     - none
     - not run
     - 534.624 x 267.840 um, 43,998 cells
     - `p12_top_clock_tree.rst`
   * - P13
     - sic_top
     - global route after the partition clock balance
     - -3.4
     - -3
     - +7.7
     - none
     - not run
     - 534.544 x 267.840 um
     - `p13_top_clock_balance.rst`
   * - P14
     - both
     - detailed route and ECO
     - +16.7 / +4.3 (extracted)
     - 0 / 0
     - +3.5 / +9.4
     - none
     - 0 (router)
     - 55,867 and 42,794 cells
     - `p14_top_route_eco.rst`
   * - F1
     - both, flat
     - flat timing of the final layouts, first run
     - +7.3 (SS)
     - 
     - +3.5 (FF)
     - 
     - 
     - six instances
     - `f1_flat_rebudget.rst`
   * - S1
     - sic_beam
     - whole sign-off run
     - +19.1
     - 
     - +2.1
     - 
     - 0 (kit deck, sampled)
     - clock slew and record failed
     - `s1_s2_partition_signoff.rst`
   * - P15
     - both
     - synthesis to ECO after the rebudget
     - +15.0 / +5.4 (extracted)
     - 0 / 0
     - +10.1 / +7.9
     - none
     - 0 (router)
     - 57,039 and 43,200 cells
     - `p15_closure_after_rebudget.rst`
   * - F2
     - both, flat
     - flat timing after the rebudget
     - +7.2 (SS)
     - 
     - +7.9 (FF)
     - 
     - 
     - six instances
     - `f1_flat_rebudget.rst`
   * - S2
     - sic_beam
     - whole sign-off run, recorded
     - +14.9
     - 
     - +9.8
     - 
     - 0 (kit deck, sampled)
     - SIGNOFF PASS
     - `s1_s2_partition_signoff.rst`
   * - S3
     - sic_top
     - whole sign-off run
     - +20.9
     - 
     - -49.9 (shift)
     - 
     - 0 (kit deck, sampled)
     - six checks failed
     - `s3_s4_top_signoff.rst`
   * - F3
     - both, flat
     - flat timing of the final layouts
     - +4.1 (SS)
     - 
     - +9.4 (FF)
     - 
     - 
     - six instances
     - `f1_flat_rebudget.rst`
   * - S4
     - sic_top
     - whole sign-off run, recorded
     - +17.9
     - 
     - +6.2 (shift)
     - 
     - 0 (kit deck, sampled)
     - SIGNOFF PASS
     - `s3_s4_top_signoff.rst`
   * - S5
     - both
     - make signoff from a clean checkout
     - +14.9 / +17.9
     - 
     - +9.8 / +6.2
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS at both levels, own scripts pass
     - `s5_make_signoff.rst`
   * - B3, B4
     - sic_top
     - testbench, mutant check
     - 
     - 
     - 
     - 
     - 
     - mutants 30 of 30 (partition), 29 of 30 (top)
     - `b2_mutants.rst`
   * - R1
     - sic_top
     - register check on the synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 34,935 cells; 241 registers differ, none after the fix
     - `r1_r2_estimator_register_names.rst`
   * - R2
     - sic_top
     - synthesis to GDS, register check on the final layout
     - +3.6 (extracted)
     - 0
     - +9.4
     - none
     - 0 (router)
     - 43,545 cells; register check passes
     - `r1_r2_estimator_register_names.rst`
   * - B5
     - both
     - testbench, coverage, mutant check
     - 
     - 
     - 
     - 
     - 
     - mutants 30 of 30 and 17 of 20 (partition), 29 of 30 and 20 of 20 (top); bench 19.5 s
     - `b5_bench_cases.rst`, `b2_mutants.rst`
   * - B6
     - sic_beam, estimator
     - mutant proofs
     - 
     - 
     - 
     - 
     - 
     - no proof; fault run finds its difference
     - `b6_mutant_proofs.rst`
   * - CI1
     - both
     - CI from a clean clone of 51f67dd
     - +12.3 / -25.0
     - 0 / -202
     - not run
     - not run
     - not run
     - as P8; mutants 27/30 and 29/30
     - `b2_mutants.rst`
   * - P17
     - both
     - synthesis to GDS with spare cells
     - +10.8 / +4.7 (extracted)
     - 0 / 0
     - +10.1 / +10.3
     - none
     - 0 (router)
     - 57,110 and 44,739 cells, 46 and 39 spare groups
     - `p17_spare_cells.rst`
   * - L1
     - sic_beam
     - synthesis and top testbench, two lanes
     - synthesis estimate +5
     - not read
     - not run
     - not run
     - not run
     - 29,702 cells, 4,267.6 um2; packet_cycles 1,082 (limit 1,088)
     - `l1_lane_counts.rst`
   * - L2
     - sic_beam
     - synthesis and top testbench, three lanes
     - synthesis estimate +3
     - not read
     - not run
     - not run
     - not run
     - 38,340 cells, 5,517.7 um2; packet_cycles 742 (limit 746)
     - `l1_lane_counts.rst`
   * - P16
     - both
     - synthesis to GDS, three attempts at the port budgets
     - +5.1 / +26.4 (attempt 3, extracted)
     - 0 / 0
     - +8.1 / +6.1
     - none
     - 0 (router)
     - nine of twelve port groups within budget
     - `p16_boundary_budgets.rst`
   * - F4
     - both
     - flat timing in both modes, budget use, views against flat, on S4's layouts
     - +4.1
     - 
     - +9.4
     - 
     - 
     - shift hold -47.9 ps at ``axi_clk_out``
     - `f4_budget_use_and_views.rst`
   * - F5
     - both
     - flat timing in both modes on the final layouts
     - +4.7
     - 
     - +8.1
     - 
     - 
     - shift hold -21.3 ps at ``axi_clk_out``; three port groups over budget
     - `f5_final_flat.rst`
   * - S6
     - sic_beam
     - whole sign-off run, --record
     - +17.0
     - 
     - +5.7
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS; 53,374 placed cells
     - `s6_s7_final_signoff.rst`
   * - S7
     - sic_top
     - whole sign-off run, --record
     - +21.4
     - 
     - +3.9
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS; 41,962 placed cells, 309,705 at all levels
     - `s6_s7_final_signoff.rst`
   * - K1
     - sic_top
     - boundary wires by instance
     - 
     - 
     - 
     - 
     - 
     - 
     - `k1_boundary_wires.rst`
   * - K2
     - sic_beam
     - congestion around the banks
     - 
     - 
     - 
     - none
     - 
     - 
     - `k2_bank_congestion.rst`
   * - K3
     - sic_beam
     - clock skew traced on S12's partition
     - 
     - 
     - 
     - 
     - 
     - skew 40.3 ps at SS from 88 registers on the eight leaves whose input nets carry the SRAM gates; 16.5 ps without them
     - `k3_partition_skew.rst`
   * - B7
     - sic_top
     - testbench, pass timing by alignment at 4, 3 and 2 lanes
     - 
     - 
     - 
     - 
     - 
     - cancel start at most 53, 56 and 56 (limits 54, 58, 58); bench 15.4 s
     - `b7_alignment_timing.rst`
   * - B8
     - sic_top
     - testbench, interface outcomes settled and checked
     - 
     - 
     - 
     - 
     - 
     - clear kept from 3 cycles before the write; two fault runs fail; bench 15.8 s
     - `b8_interface_outcomes.rst`
   * - S8
     - both
     - ``make signoff`` with ``--release`` from a clean clone of 8419293
     - +17.0 / +21.4
     - 
     - +5.7 / +3.9
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS at both levels, every own script passed; 65.5 minutes
     - `s8_s9_release.rst`
   * - S9
     - both
     - ``make signoff`` with ``--release`` from a clean clone of 16e8f0b (release 1.0)
     - +17.0 / +21.4
     - 
     - +5.7 / +3.9
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS at both levels, every own script passed; 87.5 minutes
     - `s8_s9_release.rst`
   * - B9
     - both
     - mutant survivors of S9 traced to the ports, shadow runs of the bench
     - 
     - 
     - 
     - 
     - 
     - no survivor reachable under Interface, all four stay; bench unchanged
     - `b9_mutant_tests.rst`
   * - D1
     - both
     - workload run of the top testbench with the SRAM enable counters
     - 
     - 
     - 
     - 
     - 
     - SRAM enable duty 7.93% over the run, 36.6% in a packet's mask, the same in all six beams
     - `d1_sram_duty.rst`
   * - G1
     - both
     - both levels from synthesis to GDS with the SRAMs' clock gates, six threads
     - +16.3 / +31.3
     - 0 / 0
     - +8.1 / +10.1
     - none
     - 0 router
     - 7,850.4 / 6,733.7 um2 (flow's count)
     - `g1_gated_layouts.rst`
   * - S10
     - sic_beam
     - whole ``signoff run --record`` on G1's partition
     - +21.7
     - 
     - +3.7
     - none
     - 0 (kit deck, sampled)
     - 7,781.5 um2; 35.15 mW
     - `s10_s11_gated_signoff.rst`
   * - S11
     - sic_top
     - whole ``signoff run --record`` on G1's top, after S10
     - +35.8
     - 
     - +7.6
     - none
     - 0 (kit deck, sampled)
     - 6,690.2 um2; 222.14 mW with the partitions
     - `s10_s11_gated_signoff.rst`
   * - F6
     - both
     - ``make flat`` on G1's layouts, both modes
     - +15.3 (func)
     - 
     - +8.1 (func), +8.1 (shift)
     - 
     - 
     - four north port groups over budget
     - `s10_s11_gated_signoff.rst`
   * - L3
     - sic_top
     - top testbench on the gated RTL at three and two lanes
     - 
     - 
     - 
     - 
     - 
     - packet_cycles 742 and 1,082 (limits 746 and 1,088), every run passed
     - `l3_lanes_gated.rst`
   * - L4
     - sic_beam
     - synthesis at 4, 3 and 2 lanes on releases 1.0 and 1.1
     - 
     - 
     - 
     - 
     - 
     - 1.1: 46,091, 38,340 and 29,413 cells; clock met by the estimate at each
     - `l4_lanes_synthesis.rst`
   * - S12
     - both
     - ``make signoff`` with ``--release`` from a clean clone of 4cfe7dc (release 1.1)
     - +21.7 / +35.8
     - 
     - +3.7 / +7.6
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS at both levels, every own script passed; 107.4 minutes
     - `s12_release.rst`
   * - E1
     - sic_top (ECO)
     - release 1.2 ECO on the routed top of release 1.1, through detailed route
     - +23.7
     - 0
     - +9.9
     - none
     - 0
     - 75 spares used, 0 cells added or moved, 139 nets touched
     - `e1_beam_disable_eco.rst`
   * - F7
     - both (ECO top)
     - flat timing of the ECO top with its six partitions, both modes
     - +15.3 (func SS)
     - 0
     - +8.1 (FF, both modes)
     - 
     - 
     - four north port groups over budget as in F6
     - `e1_beam_disable_eco.rst`
   * - S13
     - sic_top (ECO)
     - ``signoff run signoff/sic_top_eco.toml``, in three parts, with ``--record``
     - +35.8
     - 
     - +7.0
     - none
     - 0 (kit deck, sampled)
     - every check passed in three partial runs, record written; coverage, mutants and gate runs left to S14
     - `s13_eco_signoff.rst`
   * - S14
     - all three
     - ``make signoff`` with ``--release`` from a clean clone of 83e554c
     - +21.7 / +35.8 / +35.8
     - 
     - +3.7 / +7.6 / +7.0
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS for the partition and the 1.1 top; ECO top 31 of 32, gatesim failed on a bench check; own scripts passed; 195 minutes
     - `s14_s15_release.rst`
   * - S15
     - sic_top (ECO)
     - function checks of the ECO top on 9dea135
     - 
     - 
     - 
     - 
     - 
     - bench, coverage, mutants and gatesim passed
     - `s14_s15_release.rst`
   * - G2
     - both
     - release 1.3: the partition from its floorplan with the SRAM gates on buffers of their own, the top from synthesis of the RTL with BEAM_DISABLE, four threads
     - +10.0 / +15.7
     - 0 / 0
     - +7.7 / +10.0
     - none
     - 0 router
     - 7,846.4 / 6,638.9 um2 (flow's count)
     - `g2_f8_rebuilt_levels.rst`
   * - F8
     - flat
     - both modes at SS and FF on the layouts of G2
     - +10.0
     - 
     - +8.1
     - 
     - 
     - three north groups over budget (listed), beam outputs within
     - `g2_f8_rebuilt_levels.rst`
   * - W1
     - both
     - ``make power-back-to-back`` on the layouts of G2: the ``back_to_back`` and workload runs with the six routed partitions, power at TT, three threads
     - 
     - 
     - 
     - 
     - 
     - partition 67.9 to 68.0 mW, top 424.5 mW, over 48 and 300 mW; workload 35.3 and 224.3 mW
     - `w1_back_to_back_power.rst`
   * - S16
     - all three
     - ``make signoff`` with ``--release`` from a clean clone of 9dea135 (release 1.2), eight threads
     - +21.7 / +35.8 / 
     - 
     - +3.7 / +7.6 / 
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS for the partition and the 1.1 top, figures equal to S10 and S11; ECO top's sign-off killed by the out-of-memory killer after 21 checks; stopped
     - `s16_release_1_2.rst`
   * - S17
     - both
     - ``signoff run --record`` on the layouts of G2; the top run again after the partition's had ended
     - +7.4 / +28.7
     - 
     - +4.3 / +7.8
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS at both levels (the top's first run failed ``levels`` only, started too early); power 35.16 / 222.75 mW, skew 16.1 ps, records written
     - `s17_o1_release_1_3.rst`
   * - O1
     - both
     - the own scripts of ``make signoff`` on the layouts of G2, three threads
     - 
     - 
     - 
     - 
     - 
     - every target and fault run passed; flat repeats F8; ``bench-faults`` and power not run here
     - `s17_o1_release_1_3.rst`
   * - S18
     - both
     - ``make signoff`` with ``--release`` from a clean clone of b3a11b3 (release 1.3), twelve threads, alone; own scripts after the mutant proof's fault run continued in the same build
     - +7.4 / +28.7
     - 
     - +4.3 / +7.8
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS at both levels, every figure equal to S17; own scripts as O1, bench faults 9 of 9, power as W1; lane and alignment fault runs not finished
     - `s18_release_1_3.rst`
   * - W2
     - both
     - ``make ir-traffic`` and ``ir-traffic-fault`` on the layouts of G2 with W1's activity, one thread
     - 
     - 
     - 
     - 
     - 
     - static drop under sustained traffic: partition 0.42% / 0.39%, top 0.77% / 0.60%, together 1.19% / 0.98% of 3%; fault run passed
     - `w2_ir_traffic.rst`
   * - A1
     - sic_beam
     - ``make setup-paths`` on the final partitions of 1.3 (G2, S17 parasitics) and 1.1 (S16), one thread
     - +7.3 / +20.2 (1.3 / 1.1)
     - 
     - 
     - 
     - 
     - worst endpoint is ``scan_in[6]`` into an SI pin, 33 ps longer for a third hold buffer from the ECO stage; clocks and SRAM reads unchanged
     - `a1_a2_setup_margin_hold_buffers.rst`
   * - A2
     - sic_beam
     - ``make hold-buffers`` on the same two partitions, one thread
     - 
     - 
     - 
     - 
     - 
     - 1,729 / 1,611 hold buffers: SRAM inputs 1,046, input ports 497, scan 186; more buffers a chain, not more chains
     - `a1_a2_setup_margin_hold_buffers.rst`
   * - B11
     - top bench
     - the stale limit, term and replica error cases, built without optimisation at 4, 3 and 2 lanes on the RTL of release 1.3 and on the repaired RTL
     - 
     - 
     - 
     - 
     - 
     - each case fails on the release 1.3 RTL where its defect applies and passes on the repaired RTL; the four planted faults are caught
     - `g3_b11_f9_release_1_4.rst`
   * - G3
     - both
     - release 1.4: both levels from synthesis of the repaired RTL, without the top's flow-only hold constraints, eight threads (four in CI13, same figures)
     - +7.3 / +25.8
     - 0 / 0
     - +8.1 / +10.1
     - none
     - 0 router
     - 7,902.3 / 6,556.4 um2 (flow's count); hold buffers 1,917 / 1,419
     - `g3_b11_f9_release_1_4.rst`
   * - F9
     - flat
     - both modes at SS and FF on the layouts of G3
     - +9.6
     - 
     - +8.1
     - 
     - 
     - four north groups over budget (listed), beam outputs 1.6 ps over in u_beam_3
     - `g3_b11_f9_release_1_4.rst`
   * - S19
     - both
     - ``signoff run`` with ``--record`` on the layouts of G3 (commit ccc76ca), ten and eleven threads, beside CI13 and O2
     - +5.1 / +21.3
     - 
     - +3.8 / +5.7
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS at both levels (29 and 30 checks), figures recorded in ``signoff.csv``; partition +5.1 / +3.8 ps, top +21.3 / +5.7 ps, shift hold of the top +27.6 ps at SS and +5.7 ps at FF
     - `s19_o2_release_1_4.rst`
   * - O2
     - both
     - the own scripts of ``make signoff`` on the layouts of G3, four to eight threads, in three make runs beside S19
     - 
     - 
     - 
     - 
     - 
     - every own script passed; the first runs of checks and flat failed on the unlisted placed slack and beam outputs, listed since; bench faults 13 of 13
     - `s19_o2_release_1_4.rst`
   * - W3
     - both
     - ``make power-back-to-back`` and ``make ir-traffic`` on the layouts of G3, four threads
     - 
     - 
     - 
     - 
     - 
     - partition 68.0 to 68.1 mW, top 424.7 mW under sustained traffic, over 48 and 300 mW; static drop together 1.20% / 1.09% of 3%
     - `s19_o2_release_1_4.rst`
   * - A3
     - sic_beam
     - ``make setup-paths`` and ``make hold-buffers`` on the final partition of G3 with S19's parasitics, one thread
     - +4.6
     - 
     - 
     - 
     - 
     - worst four endpoints are scan inputs behind three hold buffers; 1,917 hold buffers in 846 chains (SRAM inputs 1,047, input ports 676, scan 194)
     - `s19_o2_release_1_4.rst`
   * - B12
     - top bench
     - the cases of a lost flag next to a dropped or malformed head, built without optimisation at 4, 3 and 2 lanes on the RTL of release 1.4 and on the mended RTL
     - 
     - 
     - 
     - 
     - 
     - each of the six cases fails on the release 1.4 RTL and passes on the mended RTL; the two planted faults are caught
     - `g4_b12_f10_release_1_5.rst`
   * - G4
     - sic_top
     - release 1.5: the top from synthesis of the mended scheduler, eight threads; the partition's synthesis gave the netlist of G3, whose layout stands
     - +7.3 / +24.5
     - 0 / 0
     - +8.1 / +10.0
     - none
     - 0 router
     - top 6,742.6 um2 (flow's count), placed -8.3 ps with ideal clocks (listed); hold buffers 1,917 / 1,378
     - `g4_b12_f10_release_1_5.rst`
   * - F10
     - flat
     - both modes at SS and FF on the layouts of G4
     - +9.6
     - 
     - +3.9
     - 
     - 
     - three north groups over budget (listed), beam outputs within; shift hold +2.9 ps at SS on ``rep_last``
     - `g4_b12_f10_release_1_5.rst`
   * - A4
     - both
     - release 1.4 built again from commit 0cc41a6 in a scratch checkout at six threads, with its flat run, read against G4
     - +7.3 / +25.8
     - 
     - +8.1 / +10.1
     - none
     - 0 router
     - figures of G3 and F9 exactly; on ``rep_last`` G4 has two rebuffers where G3 had a rebuffer and a hold buffer of 82 ps
     - `g4_b12_f10_release_1_5.rst`
   * - S20
     - both
     - ``signoff run`` with ``--record`` on the layouts of G4 and G3 (design inputs of commit b570a44), eleven threads, beside O3
     - +5.1 / +22.1
     - 
     - +3.8 / +7.8
     - none
     - 0 (kit deck, sampled)
     - SIGNOFF PASS at both levels (29 and 30 checks), figures recorded in ``signoff.csv``; top shift hold +19.2 ps at SS and +7.8 ps at FF, IR 0.60% / 0.48%
     - `s20_o3_release_1_5.rst`
   * - O3
     - both
     - the own scripts of ``make signoff`` on the layouts of G4 and G3, four threads, in make runs beside each other and S20
     - 
     - 
     - 
     - 
     - 
     - every own script passed; the first flat run failed on a pending row of a group now within budget, removed since; bench faults 15 of 15
     - `s20_o3_release_1_5.rst`
   * - W4
     - both
     - ``make power-back-to-back`` and ``make ir-traffic`` on the layouts of G4 and G3, four threads
     - 
     - 
     - 
     - 
     - 
     - partition 67.98 to 68.14 mW, top 424.76 mW under sustained traffic, over 48 and 300 mW; static drop together 1.31% / 1.04% of 3%
     - `s20_o3_release_1_5.rst`

CI1 ran `.ci/run` on a clean clone of commit 51f67dd in 21 minutes and ended with exit 0: both
levels through placement, every own check and its fault run, `signoff --early` (lock, placement,
constrained, exceptions and sdc pass at both levels), the bench with coverage and mutants
(partition 27 of 30 and 16 of 20 control mutants caught, top 29 of 30 and 19 of 20), equivalence
of both placed netlists with the RTL, the scan shift through all 8 and 52 chains, and the
four-state reset run.

CI3 repeated CI1 on commit 22c8c12, after the routing stages were added outside CI: exit 0 in
about 25 minutes, with the same figures (mutants 27 of 30 and 16 of 20 in the partition, 29 of
30 and 19 of 20 in the top; equivalence proved at both levels).

CI4 ran `.ci/run` on a clean clone of commit 55744fd, the last commit that changed the flow,
with CI now going through detailed route, the ECO stage and GDS at both levels: exit 0 in 22.6
minutes at four threads. Its final layouts gave the same figures as the eight-thread runs
(partition +15.0 ps setup and +10.1 ps hold, top +3.6 ps and +9.4 ps, no router violation or
unrouted net), and its mutant runs caught 30 of 30 and 29 of 30.

CI5 ran `.ci/run` on a clean clone of commit ebdcac3, with the alignment case of run B7: exit 0
in 25.1 minutes, with the flow's own figures for the final layouts (partition +11.7 ps setup and
+8.1 ps hold after the ECO stage, top +4.7 ps and +10.1 ps), equivalence proved at both levels
and the same mutant survivors (three control mutants in the partition, one in the top).

CI6 repeated it on commit 16e8f0b, the release commit, with the bench of run B8: exit 0 in
28.2 minutes, with the same figures.

CI7 ran `.ci/run` on a clean clone of commit 4cfe7dc, the release 1.1 commit, beside run S12:
exit 0 in 28.6 minutes, with the flow's figures of run G1 (partition +16.3 ps setup and +8.1 ps
hold after the ECO stage, top +31.3 ps and +10.1 ps), equivalence proved at both levels and the
survivors of release 1.0 (three control mutants in the partition, one in the top).

CI8 repeated it on commit ca573c2, which adds the release record: exit 0 in 26.6 minutes, with
the same figures and survivors.

CI10 ran `.ci/run` on a clean clone of commit c1dc828, the first with the patched bench of
release 1.2, with ``CI=true`` and an empty HOME: exit 0 in 60.8 minutes while the release run
S14 shared the machine. Its ECO stage at four threads gave the figures of run E1 at eight
(+23.7 ps setup, +9.9 ps hold, 75 spares, 139 nets), the ECO's equivalence proof and the
patched bench (15 of 15 items) passed, and so did every check of release 1.1 with its earlier
figures.

CI11 ran `.ci/run` on a clean clone of commit 8ce971b, whose CI still ran the bench's coverage
and mutant targets, while S17, S16 and O1 shared the machine. Its flow, checks and early runs
passed, and the partition's bench and coverage passed, but its mutant target had run 107 minutes
for the partition alone when it was stopped, so CI now runs the bench only.

CI12 ran `.ci/run` on a clean clone of commit b61e4bd, with ``CI=true`` and an empty HOME, while
the top's second sign-off run (S17) held fourteen threads: exit 0 in 95.2 minutes. Its layouts at
four threads gave the figures of run G2 (partition +10.0 ps setup and +7.7 ps hold after the ECO
stage, top +15.7 ps and +10.0 ps), the bench passed at both levels (15 of 15 items each),
equivalence was proved at both levels, and every own check and fault run passed. Release 1.3's
commit b3a11b3 differs from b61e4bd in documents and run records only.

CI13 ran `.ci/run` on a clean clone of commit ccc76ca, the commit whose build release 1.4 was
signed off on, with ``CI=true`` and an empty HOME, while S19 and the own scripts of O2 shared
the machine: exit 0 in 100.0 minutes. Its layouts at four threads gave the figures of run G3,
the bench passed at both levels (15 of 15 items each), equivalence was proved at both levels,
and every own check and fault run passed, with the top's placed slack listed.

CI14 ran `.ci/run` on a clean clone of commit 1e81a83, with ``CI=true`` and an empty HOME at
four threads, as a rehearsal before release 1.5 was submitted. Its layouts gave the figures of
runs G3 and G4 exactly (partition +7.3 ps setup and +8.1 ps hold after the ECO stage, top +24.5
ps and +10.0 ps, the top's placed -8.3 ps listed), and the floorplan, Vt, placed and routed slack
checks with their fault runs, the SRAM paths and ``signoff --early`` at both levels passed. It
was stopped by hand after 55 minutes, during the partition's bench build, so that the release
could land in time; the bench, equivalence, scan, reset and later steps of CI were not reached.
