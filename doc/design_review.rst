Design review
=============

The plan was reviewed before design work against the requirements, and each finding below was
shown with a concrete case. Findings 1 to 12 come from the first review and 13 to 17 from a
second review of the plan. Findings 18 to 24 come from a review of the closed layouts against
a production hand-off, 25 and 26 from a review of the plan's lane-count section, and 27 to 36
from a review of the SRAM clock gating of release 1.1, which got the requirements and the plan
alone. Findings 37 to 42 come from a review of the first form of release 1.2's BEAM_DISABLE,
which cleared the disabled beams as the head was copied, and 43 to 52 from a review of the
form that was built, each with the requirements, Plan and Interface alone. Findings 53 to 64
come from a review of release 1.3's clock feed of the SRAM gates and of the top's spare
placement, with the same three documents alone. The first review's
report was cut short after its sixth finding. The plan and Interface carry the fixes. The last
column names the runs of the top testbench or of the flow that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Residuals leave only at eviction, so a detector that saw only residuals could not name a
       packet still in the window. A 12-bit offset also confuses such a stale descriptor with
       newer samples (a packet at samples 10,000 to 11,023 reaches the detector as residual from
       cycle 112,792, when ring index 1,808 already holds sample 14,096 onward).
     - serious
     - The detector finds packets in the raw beams and uses residuals for weaker ones. The
       offset is a 16-bit sample index, so stale and early descriptors are recognized, dropped
       and counted.
     - Bench run descriptors, with a stale, an early and a never committed descriptor. Passes (run B1).
   * - 2
     - The estimate pass read the window about two edges earlier than the cancel pass. Packet A
       (offset 0, L = 1,024) then wrote back word 254 on the edge where packet B (offset 1,016)
       read it, and one offset in four collided even without shared words.
     - serious
     - Both passes issue the read for a beat on the same edge after the top input register.
     - Bank assertions in every run, and bench run offsets with shared words over all four bank phases. Passes (run B1).
   * - 3
     - Aligning the replica to the window words made a misaligned packet's samples reach the
       lanes 5 cycles after the top input register, later with gaps in the stream, and split a
       half of the packet inside a word.
     - serious
     - Lane j takes replica sample 4t + j unrotated, and ``word_align`` rotates window words
       and terms by offset mod 4 with a one-word hold.
     - Lane input assertion in all six partitions, and bench run offsets with replica gaps. Passes (run B1).
   * - 4
     - A 16 um strip had 583 M4 and M6 tracks for 625 to 777 east-west signals beside the
       estimator, and M7 over the partitions runs only north and south.
     - serious
     - The common command fields share one bus. The strip height is derived from the wire
       count at half use of M2, M4 and M6 (576 wires, 26 um, top 492 by 240 um).
     - Top global route after the clock tree: no overflow on the real track capacity, with the strip 25.65 um high for 700 signals (runs P12 to P15), and the top routed with no violation.
   * - 5
     - Registering ``scan_en`` and ``test_mode`` at the partition boundary put them in a scan
       chain, and the partition's scan enable followed shifted data from the second shift
       clock.
     - serious
     - ``clk``, ``scan_en``, ``test_mode`` and the scan ports pass through buffers only, held
       by case analysis in each mode.
     - Scan shift simulation through all 8 partition chains and all 52 chains of the top, with the final routed netlists (scan-shift, in CI).
   * - 6
     - A core reset alone during AXI traffic left the slave waiting for a read response from a
       register file in reset, or answering OKAY to a write that was lost.
     - serious
     - The slave takes the synchronized core reset, holds its READY outputs low and ends an
       accepted transfer with SLVERR. Finding 16 completes the sequence.
     - Bench run core_reset, in each cycle of a read and a write, with an access in the first
       cycle after. Passes (run B1).
   * - 7
     - Each beam's phase referred to the middle of the packet while the cancel ramp starts at
       the first sample. With 20 degrees of residual Doppler over 1,024 samples the depth was
       9.3 dB, and 2.7 dB at 45 degrees.
     - serious
     - The estimator moves each phase back by the combined step times (L - 1)/2 and corrects
       the magnitude. The division by L/2 is a linear-mode CORDIC within its 30 cycles.
     - Bench run depth, with residual Doppler, and the model's study. Passes, 59.3 dB worst against 50 dB.
   * - 8
     - Only the rotator's CORDIC gain was folded. The estimate rotation and the vectoring each
       scale by 1.647, which left a residual of 1.7 times the packet.
     - serious
     - One constant 1/G^3 folds the three gains, and the linear-mode CORDIC gets normalized
       inputs that keep its quotient below 2.
     - Bench run depth and the model's study. Passes.
   * - 9
     - The locked cell ceilings (84,000 and 60,000) are twice the planned sizes, so the size
       check would pass a partition of 126,000 cells, more than sign-off fits.
     - minor
     - None. The lock is a ceiling, because synthesis settings alone move the count by half.
       The plan keeps 42,000 and 30,000 and sets the lane count against them at the first
       synthesis.
     - Cell counts of the first synthesis: 49,319 in the partition and 33,317 in the top (runs P1 and P3).
   * - 10
     - The replica streams of a dropped packet were not drained, and the next packet would have
       taken them.
     - minor
     - The scheduler accepts and discards both streams of a dropped packet.
     - Bench run descriptors, with a dropped packet followed by a good one. Passes (run B1).
   * - 11
     - Fourteen micro-rotations reach only about 100 degrees, while the phases span the whole
       circle.
     - minor
     - A quadrant pre-rotation in every CORDIC.
     - Bench run depth, with phases in all four quadrants. Passes.
   * - 12
     - Sign-off adds the 3 mW of an SRAM to its Liberty clock power (about 3.6 mW), so each SRAM
       counts about 6.7 mW rather than the 3 mW that the grid assumed.
     - minor
     - The partition grid is sized for 6.7 mW an SRAM, marked as an estimate.
     - Sign-off IR drop of the partition with the SRAMs at 3 mW on top of their Liberty power: 0.26% against its 1% (run S2).
   * - 13
     - L = 1,024 at offset 0 with 4,000 samples committed, and the remodulator pausing
       600 cycles between the streams. Ingest evicted the packet's first words before the
       cancel pass reached them.
     - serious
     - Each masked beam holds its ingest before evicting the packet's first word, from the
       estimate command until the cancel write-backs land. The start check keeps margin M, and
       this packet (C - w0 = 1,000 > 986) is dropped as stale. An input can stall, but a packet
       is not corrupted.
     - Bench run backpressure, with a cancel stream delayed past the eviction point, and descriptors. Passes (run B1).
   * - 14
     - Ingest and residuals ran at exactly the sample rate, so a beam that stalled once never
       caught up and its shared packets were eventually all dropped.
     - serious
     - Ingest and the residual output take up to one sample every 4 cycles, and M is counted
       at that rate.
     - Bench run backpressure, catching up after an 800-cycle stall, and workload. Passes (run B1).
   * - 15
     - After a core reset the remodulator still held old streams, and replicas were paired with
       the wrong descriptors.
     - serious
     - The detector and the remodulator discard outstanding packets while ``rst_n`` is low.
       ``rep_last`` ends each stream, and a length mismatch drops the packet (CNT_REP_ERR).
       The beats discarded after a missing ``rep_last`` are counted in every stream that the
       scheduler takes, a dropped packet's included, and compared with the stream due next,
       which after a cancel stream is the estimate stream of the next well-formed descriptor.
       One lost flag thus costs at most two packets. Streams left over from before a reset
       stay out of step until the next core reset, which the reset rule forbids.
     - Bench runs core_reset and replica_errors, with a lost flag and extra beats in each
       stream of a packet that starts, a lost flag in each stream of a stale and of a
       timed-out packet, and a lost flag in a cancel stream behind a malformed descriptor.
       Passes (runs B12, S20).
   * - 16
     - A short core reset could pass the AXI slave unseen and hang it, or let it accept an
       access during the reset.
     - serious
     - The slave is told first through one ``axi_clk`` register, the core enters reset
       4 ``clk`` cycles later, and the slave treats the core as in reset until that delayed
       reset ends. ``rst_n`` lasts at least 16 ``clk`` cycles and ``axi_rst_n`` at least 8
       ``axi_clk`` cycles.
     - Bench runs resets, core_reset and axi_reset. Passes (run B1).
   * - 17
     - A core reset between the AW and W handshakes broke the AXI protocol and could write the
       wrong register.
     - serious
     - AW and W are accepted only together, in one cycle.
     - Bench runs core_reset and registers. Passes (run B1).
   * - 18
     - The outlines fixed at RTL freeze were not among the sign-off's targets, so a later
       layout could have grown either die without a failing check.
     - minor
     - The locked limits carry both outlines as goals on ``die_area_um2`` (partition
       19,830.1 um2, top 143,172.3 um2), and both layouts keep them.
     - Goals check of runs S6 and S7. Passes.
   * - 19
     - The top's sign-off took the joint estimator's registers out of the register check as
       retimed, although none is retimed: synthesis names two-dimensional register arrays and
       arrays written whole by element, where the check's reader names them by one flat index,
       so 241 of 7,723 registers could not be paired (run S3).
     - serious
     - The estimator's arrays are one-dimensional and written element by element. The netlist
       is the same cell for cell, and the entry is removed.
     - Register check alone (run R1) and in the whole run on the final layout (runs R2, S7).
       Passes with every register paired.
   * - 20
     - In eight port groups the top used more time outside the partition than the budget
       leaves, up to 478 ps against 330 ps on the ``res_out_*`` outputs of ``u_beam_2``
       (run F3, counted as in P16), although flat timing met.
     - serious
     - Hold repair pads only the ends that miss, each partition's stage is placed under its
       partition, and the partition's latency is taken with its pin's slew in place.
       Nine groups are within budget. The beam inputs and the residual inputs and outputs
       stay over by 11 to 34 ps and are listed, with their cause in run P16.
     - Budget-use check of ``make flat`` (runs P16, F5). Open for three groups.
   * - 21
     - Flat timing was run in functional mode only, while the scan chains cross every
       partition boundary, and the top's sign-off with the partitions by their views read
       13.8 ps more setup slack than flat timing (runs S4, F3).
     - minor
     - Flat timing runs in both modes at SS and FF, and a views session is compared with it.
       The views agree within 2.7 ps at register-to-register ports. The differences at the
       top's pins come from the register that each session counts the port delays from. The
       views' latency file was short by 9 ps and is now taken with the pin's slew.
     - Runs F4 and F5. Shift mode meets but at the forwarded AXI clock's hold, which is listed.
   * - 22
     - Behaviours that Interface specifies had no bench case: the wrap of the 16-bit offset, a
       counter clear meeting an increment, a read and a write accepted on one edge,
       cancel-stream length faults, and an old replica stream after a core reset.
     - minor
     - Bench cases for each. All pass, and four gaps in Interface that they showed are in the
       run record.
     - Bench runs wrap, registers, replica_errors and core_reset (run B5).
   * - 23
     - Five mutants survived, four of them said to change nothing that a port can show, with
       no proof.
     - minor
     - A new backpressure case kills one. Proof runs of two others ended with no answer within
       their budgets, and two were not run, so four stay survivors within the limits.
     - Runs B5 and B6.
   * - 24
     - Neither level had spare cells, so a fix after tape-out would need new base layers.
     - minor
     - About 1% of each level's cell area in spare groups, on a grid and beside the banks, the
       lanes and the strip's control logic, inputs tied, outputs open, out of the scan chains
       (Plan, 'Spare cells').
     - Runs P17, S6 and S7, and the placement check.
   * - 25
     - At two and three lanes a misaligned packet's first cancel beat can follow its last
       estimate beat by 58 cycles, where the plan gave 57, so the worst totals at
       L = 1,024 are 744 and 1,084 cycles.
     - minor
     - The plan and Interface give 58 cycles and the totals as bounds; both stay within 746
       and 1,088.
     - Bench at two and three lanes (runs L1, L2) for the total, and case `alignment` at
       four, three and two lanes for each offset mod 4 (run B7): 56 cycles at most for a
       misaligned packet, 54 for an aligned one. Its fault run fails at 57 (run B7).
   * - 26
     - Interface counted replica beats from 0 in its pacing rule, and then named the last beat
       L/4, so a correct stream of L = 64 would read as ending early.
     - minor
     - The replica error rule names the stream's L/4-th beat.
     - Bench run replica_errors at four lanes, and its L = 64 part at four, three and two
       lanes (run B7).
   * - 27
     - The plan's "every edge in a packet" power was given as a bound, but back-to-back packets
       of L = 2,048 access a bank on 38.6% of the edges (against 36.6%), which gives 44 mW for
       the partition from the SRAMs alone, and the rest of the partition was measured while the
       beam was in a mask on 16.5% of the edges, so sustained traffic can pass 48 mW.
     - serious
     - The bound and its claim are gone from Plan, 'Power'. The workload figure that the target
       names is measured by sign-off, and sustained-traffic power is listed as not measured in
       Plan and in the integration notes, because the released testbench has no such run.
     - Runs S10 and S11 for the workload; the sustained case is open.
   * - 28
     - A gate that passes every edge changes nothing that the testbench or equivalence sees and
       costs 3.35 mW, so the partition's margin to 48 mW hides three such gates.
     - serious
     - Assertions in ``window_bank`` that each gated SRAM clock pulses only with its chip enable
       high (scan shift aside) and that the chip enable is the access granted an edge before.
       ``make sram-duty`` counts each SRAM's gated pulses against its enabled edges in the
       workload run, and ``make sram-paths`` checks that each SRAM's clock pin is driven by its
       sized gate on the final layout. The netlist's gate is proved equal to the RTL's.
     - Every bench run (assertions); runs D1 and G1. The fault run ties SRAM A's gates open and
       fails on the assertion, and the count fails a log with one SRAM pulsing on every edge.
   * - 29
     - The gate at the SRAM pin moves the old buffer's wire, up to 35 um, onto a register leaf's
       input net after the tree is balanced.
     - minor
     - Kept, because the gate then adds no stage to the SRAM's clock and the wire before it runs
       at the leaf's level. The skew that it adds is measured and signed off.
     - Run G1: SRAM clocks 11 to 27 ps after the registers' mean at SS; sign-off clocks and
       slack at SS and FF (run S10).
   * - 30
     - The plan gave no arrival target for the gated SRAM clocks, which set the hold of 592
       SRAM inputs and the setup of every read path.
     - minor
     - Floorplan, 'Top' gives how the gates are hung and the arrivals, read slack, input hold
       and hold buffers that follow; ``make sram-paths`` reports them at any stage and fails on
       a negative read slack or input hold.
     - Run G1 (1,611 hold buffers against 2,399 in release 1.0).
   * - 31
     - The clock tree step of release 1.0 hangs each SRAM's clock pin on a free-running buffer,
       which would cut the SRAMs from their gates, and ICGx1 cannot drive the 25 fF pin within
       the 60 ps clock slew limit.
     - minor
     - The tree step now takes the SRAMs' gates off the tree and hangs each gate where the
       buffer was; the floorplan swaps them for ICGx8DC. Floorplan, 'Top' says so.
     - ``make sram-paths`` in CI; sign-off clocks (run S10).
   * - 32
     - Sign-off now reads the static drop at the workload's low duty, while sustained traffic
       draws at least 24% more.
     - minor
     - The grids stay sized for 6.7 mW an SRAM at full access, as in release 1.0, and Plan,
       'Power' says so.
     - Runs S10 and S11 (drop), and the own IR shares.
   * - 33
     - The SRAM clock load steps from a few mW to about 87 mW at the first cancel read, on the
       same edge in all six partitions, where release 1.0 drew it steadily. Neither the
       testbench nor sign-off can check the supply's response.
     - minor
     - The integration notes give the step for the chip's supply network.
     - None; listed in the integration notes.
   * - 34
     - The first sign-off run of the gated layout fails its record check, because power moves
       from 62.0 to about 35 mW, and the top's levels check needs the partition's passing run.
     - minor
     - The partition runs first with ``--record``, then the top, and the figures are committed.
     - Runs S10 and S11.
   * - 35
     - The plan put the gates' cost at 7.5 uW a partition for ICGx1, but the layout's ICGx8DC
       take 5.7 fF on every edge, about 50 uW a partition.
     - minor
     - Plan, 'Power' corrected; 0.1% of the target, so the estimate is unchanged.
     - Run S10 (power).
   * - 36
     - No mode runs the SRAM clocks free apart from scan shift, so a fault of the abstract SRAM
       model in gated use would need new masks.
     - minor
     - Plan, 'Power' names a metal-only change to the spare group's tie-high cell between the
       bank's SRAMs. It has not been tried.
     - None.
   * - 37
     - The write multiplexer of a BEAM_DISABLE bit, built as Plan, 'Spare cells' describes (the
       AO22x1 with the INVx2 on the select), feeds the QN-only flop's inverted output back, so
       the bit toggles on every edge without a write and cannot clear in reset.
     - serious
     - The INV turns QN into the bit for the hold input, the hold term is cleared in reset (a
       NOR2 of QN and the core reset) and the write enable includes the reset (Plan, 'Beam
       disable').
     - Equivalence of the ECO's netlist with the patched RTL (``make eco-equivalence``, run E1),
       the reset run of the patched RTL, and the bench's register cases.
   * - 38
     - A tree of NAND2 and NOR2 cannot form the match of 0x030 without an inversion, so the
       listed decode is short unless the netlist already has nets of the right polarity.
     - minor
     - Plan lists the nets that the decode taps, found by function in the release 1.1
       netlist, and the cells by function.
     - Run E1 (the cells used), ``make eco-equivalence``.
   * - 39
     - The mask gates and the moved empty-mask check were right only for one polarity of the
       candidate register's D, which the plan did not state. With the other, mask 0x01 would
       give 0x3E, and an empty mask would wait for streams that never come.
     - serious
     - The form changed: the mask is cleared at its uses and the empty-mask check stays. The
       ECO stage finds every pin by function and checks its polarity (``scripts/eco_nets.py``).
     - ``make eco-equivalence``, and the bench's one-beam and all-beams cases.
   * - 40
     - For a packet whose beams are all disabled, Interface said CNT_DONE with no condition, and
       Replica says a stream of the wrong length counts in CNT_REP_ERR.
     - minor
     - Interface says that replica errors are handled as for any other packet.
     - Bench cases of an all-disabled packet with stream errors, each followed by a normal
       packet.
   * - 41
     - The write-timing table had a gap for a descriptor that reaches the head between the
       write's acceptance and its response, and no port showed the edges it named.
     - minor
     - The set is now fixed at the packet's start S, which follows ``rep_ready``, and the table
       counts edges from the write's acceptance.
     - Bench case of writes near a start.
   * - 42
     - After a core reset, a descriptor that reaches the head before software's first write
       uses every beam and can wait out WAIT_LIMIT on a failed beam.
     - minor
     - Interface says to write BEAM_DISABLE before CTRL.enable after a reset, because nothing
       starts before that.
     - None; a rule for software.
   * - 43
     - The window flags read the mask two cycles ahead of the start. A write accepted 4 or 5
       cycles before the start that clears a bit lets the packet take a beam whose window was
       never checked, and cancel over unwritten words.
     - serious
     - A write while some bit is set holds back the start in its own cycle and the next (the
       start hold). A write while every bit is 0 holds nothing.
     - Bench case sweeping a clearing write around a start, with its fault run (the hold
       removed), and ``make eco-equivalence``.
   * - 44
     - With the read-back after the read data register, a read and a write of 0x030 accepted
       together could return the new value if the slave took the read data after the write.
     - serious, unless the slave takes the read data first
     - No change: the slave takes the read data when the read completes, before it issues the
       write, so the read returns the old value. Plan, 'Beam disable' says so.
     - Bench case of a read and a write of 0x030 accepted together, with its fault run.
   * - 45
     - The read-back select flop's multiplexer also needs its QN inverted in the hold loop.
     - minor
     - The select group's INVx2 is in the loop; Plan's table says so.
     - ``make eco-equivalence``, and the bench's read-back after other registers.
   * - 46
     - The decode count had no margin and rested on nets that Plan did not list.
     - minor
     - Plan lists the nets and the cells, 75 of 507 spares.
     - Run E1, bench cases of near addresses.
   * - 47
     - Interface's reset sentence contradicted its own start rule, because nothing starts
       before CTRL.enable is set.
     - minor
     - Reworded.
     - None.
   * - 48
     - The requirements' invariant, a packet cancelled in every beam of its mask, no longer
       holds with a bit set.
     - minor
     - Plan states the invariant for the enabled beams of the mask.
     - None.
   * - 49
     - A packet of no beams had no stated start of its estimator, end of its passes or time in
       STATUS bit 8, where release 1.1 never had an empty current mask.
     - minor
     - Plan says that its sums are complete at once and that the scheduler counts the beats of
       both streams itself.
     - Bench cases of an all-disabled packet between normal packets.
   * - 50
     - A disabled beam whose samples stopped falls behind in its committed count, so once
       enabled again its packets are cancelled at the wrong place or time out.
     - minor
     - Interface says that such a beam stays disabled until a core reset.
     - None; a rule for software.
   * - 51
     - Plan did not say which chain takes the new flops or its new length.
     - minor
     - Plan gives chain 1 and its 2,022 flops and inversions.
     - Scan shift of the ECO top through every chain (``make eco-scan-shift``).
   * - 52
     - Interface did not say that drops (stale, timeout) in the two cycles after a write still
       use the old set.
     - minor
     - Interface's table gives drops and starts by edge.
     - Bench case of writes near a start.
   * - 53
     - Plan did not say that release 1.3 carries BEAM_DISABLE in its RTL. Rebuilt from release 1.1's
       RTL without the ECO script, the top would leave 0x030 unmapped again, and with the script it
       would take 75 of the new spares.
     - serious
     - Plan, 'Beam disable (release 1.2)', now says that release 1.3 is an all-layer release built
       from RTL that holds the register, that no ECO script runs and that every spare is free.
     - The bench's BEAM_DISABLE cases on the RTL and the gate-level runs on both final netlists
       (sign-off bench and gatesim, run S17), equivalence of the final netlists with ``rtl/``
       (sign-off equiv, ``make equivalence``), ``make spares`` (520 of 520 spare gates and flops free).
   * - 54
     - No flat timing of release 1.3 was cited, while the clock change moves the partition's port
       registers and thin boundary paths could miss.
     - serious
     - Flat timing of the rebuilt levels, both modes at SS and FF, with the budget use check and the
       views-against-flat table.
     - Run F8 (``make flat``).
   * - 55
     - The SRAM figures rest on the typical-only SRAM view, and Plan did not say under what
       conditions they were read or whether the gates' enables are timed.
     - moderate
     - Plan now gives the conditions (flow extraction, the SDC's derates, the SRAM's 10%) and marks
       the SRAM's arcs as estimates. The enables are sign-off endpoints.
     - ``make sram-paths`` (run G2); sign-off slack at SS, TT and FF in both modes (run S17).
   * - 56
     - If the gates stayed off the clock from placement to the tree, the placed partition would hold
       unclocked SRAMs and timing-driven steps would not see the read paths.
     - moderate
     - None needed. The gates leave the clock net for the tree build command alone and are joined
       again in the same stage. Plan now says so.
     - Sign-off's early run and constrained check on the placed partition (``make early``, CI).
   * - 57
     - The hook-up could meet a leaf input that no buffer drives, several gates on one feed net, or
       a later repair that changes the gate's buffer.
     - moderate
     - The stage stops with an error on a leaf input without a buffer. Plan gives the shared feed
       nets of the built partition. ``make sram-paths`` now checks that each gate hangs on a BUFx4
       that drives nothing else.
     - ``make sram-paths`` and ``make sram-paths-fault`` (run G2).
   * - 58
     - Hold buffers in the partition rose from 1,611 to 1,729 although the skew fell, and Plan did
       not say where they went.
     - moderate
     - Traced (Plan, 'Hold repair'): SRAM inputs 1,046, input ports 497, scan 186, none on
       register-to-register paths. Chains are as many as in 1.1 and the skew of their paths is
       unchanged; each repair overshot a little more. The hold repairs get a setup margin in the
       next all-layer release, since one ECO-stage buffer took the partition's worst setup.
     - Runs A1 and A2 (``make setup-paths``, ``make hold-buffers``).
   * - 59
     - Power and static IR drop under sustained traffic are not checked, and the lanes' activity can
       take a partition past 48 mW.
     - moderate
     - A bench run of back-to-back packets of L = 1,024 at the throughput limit, with its power at
       TT from an own script, and the static drop of both levels with that run's activity.
     - ``make power-back-to-back`` (run W1: 68.0 mW a partition and 424.5 mW for the top, over
       both targets); ``make ir-traffic`` (run W2: 1.19% on VDD and 0.98% on VSS together, each
       level within its share).
   * - 60
     - The north margin has no spare group, so a change on a north port path has cells only about
       240 um away.
     - moderate
     - Plan now says so. The margin is 4 um high and holds the port buffers.
     - None.
   * - 61
     - Spare groups are legalized with the other cells, and Plan did not say what happens when no
       place is free or whether the groups survive.
     - moderate
     - The stage stops with an error when no free place is found, and ``make spares`` counts every
       spare of the routed top and which are used. The groups' final positions are not checked
       against their points.
     - ``make spares`` and ``make spares-fault``.
   * - 62
     - Every spare flop is on ``clk``, so an ``axi_clk`` register needs a multiplexer from the
       group.
     - minor
     - Plan now gives the recipe (spare flop with the group's AO22x1 on the divider's enable).
     - None; a rule for an ECO.
   * - 63
     - The fallback that runs an SRAM ungated through a metal-only change has not been tried on
       release 1.3.
     - minor
     - None. It stays a fallback, not tried.
     - None.
   * - 64
     - Plan's spare table and SRAM table mixed runs of earlier releases.
     - minor
     - Both tables now give the figures of run G2 and name the earlier runs they are set against.
     - Run G2.
