Plan
====

Sabie-SIC is the six-beam joint interference canceller of the gateway ASIC. It keeps the last
4,096 samples of each of six beams in SRAM and subtracts a scaled, rotated and Doppler-shifted
copy of each decoded packet from the beams that carry it. A sample leaves as a residual
4,096 samples after it arrived, with all the cancellation that the window allowed.

The packet detector finds packets in the raw beams, which it takes from the channelizer beside
us, and the remodulator rebuilds them as replicas. The detector then searches our residuals for
weaker packets. The window is therefore the time that detection, decoding, remodulation and both
of our passes share, 4,096 samples or 32,768 cycles at the nominal rate of one sample every
8 cycles.

We harden one beam partition, ``sic_beam``, and place it six times under the top level,
``sic_top``. The top holds the descriptor queue, the scheduler, the replica broadcast, the joint
estimator and the register file.

=============== ============ ======================== ================== ====================
Level           Module       Instances                Planned cells      Synthesized, 4 lanes
=============== ============ ======================== ================== ====================
Beam partition  ``sic_beam`` ``u_beam_0`` to          42,000             46,089 (run S2)
                             ``u_beam_5``
Top             ``sic_top``  one                      30,000 of its own  34,929 (run S4)
=============== ============ ======================== ================== ====================

Both levels came out larger than planned. Sizes below gives the synthesized counts by unit.

Ports, numeric formats, registers and resets are fixed in Interface, and this plan refers to
its sections by name.

Processing a packet
-------------------

1. A descriptor (beam mask, window offset, length L, coarse Doppler and tag) enters the
   24-entry queue. The offset is the index of the packet's first sample, counted per beam from
   the end of reset, modulo 65,536. The ring needs 12 of those bits, and the other 4 let the
   scheduler tell a stale or early descriptor from a current one.
2. The scheduler starts the head packet once all beams of its mask have committed the whole
   packet to SRAM and none is close to evicting it. Otherwise it waits or drops the packet, as
   described under Scheduling and drops. A packet is processed in all beams of its mask or in
   none.
3. Estimate pass. The remodulator streams the replica once, as L/4 beats of four samples. Each
   partition rotates it by the coarse Doppler ramp, multiplies each window sample by the
   conjugate of the rotated replica and keeps the sums over the first half (S1) and the second
   half (S2). The top accumulates the replica energy E.
4. Joint estimator. The angle of the sum over the mask of S2 times conj(S1) is found by a
   vectoring CORDIC and divided by L/2 in a linear-mode CORDIC, which gives the one fine Doppler
   step. A vectoring CORDIC on each beam's S1 + S2 gives its phase and magnitude, and the
   magnitude is divided by E in a linear-mode CORDIC with normalized inputs. Because S1 + S2
   refers to the middle of the packet, each phase is moved back to the first sample by the
   combined step times (L - 1)/2, and the magnitude is corrected for the loss that the
   uncorrected Doppler caused.
5. Cancel pass. The replica is streamed again. Each partition rotates it by the beam's phase
   plus the combined Doppler ramp, scales it by the beam's amplitude, subtracts it from the
   window with saturation and writes the word back 3 cycles after its read was issued.

L runs from 64 to 2,048 samples in steps of 8, which makes each half of a packet a whole number
of beats. The CORDICs use the rotation and vectoring forms of "Design and Implementation of
Cosine Transforms Employing a CORDIC Processor" (section II, 'CORDIC Theory'), with
14 micro-rotations. These reach only about 100 degrees, and each CORDIC therefore has a
quadrant pre-rotation. The gain G = 1.6468 of the estimate rotation, the vectoring and the
cancel rotation is folded into the amplitude as one constant 1/G^3. The exact formats are those
of Interface, 'Numeric formats'.

Pipeline
--------

A replica beat is registered at five edges on its way to the lanes. The edges below are counted
from the top input register and are the same in all six partitions.

==== ============================ ====================================================
Edge Register                     Placed
==== ============================ ====================================================
0    top input register           west end of the strip
1    strip stage                  strip, just west of the estimator
2    per-partition stage          strip, under each partition
3    partition input register     partition, south band
4    lane input register          partition, lanes
R    window read issued           partition, bank
R+3  write-back (cancel pass)     partition, bank
==== ============================ ====================================================

Lane j always takes replica sample 4t + j of beat t, unrotated. Between edge 4 and the bank the
lane has the rotator (pre-rotation and seven cycles of two micro-rotations), the amplitude
scaling (two cycles) and the register stages that carry the cancellation terms to each bank.
We therefore expect R near edge 15. The RTL fixes R, and it is the same for both passes and
for any offset, because the estimate path is delayed to match the cancel path.

The pass command's common fields (``cmd_pass``, ``cmd_offset``, ``cmd_length``, ``cmd_step``)
travel once on a shared bus, and each beam's ``cmd_valid``, ``cmd_phase`` and ``cmd_amplitude``
on its own wires. The correlation sums, window pointers and status return through a register
under each partition and a second stage in front of the estimator or the scheduler.

Cycle budget
------------

The budget is counted at the top input register, with 4 lanes.

=========================================================== ====================================
Step                                                        Cycles
=========================================================== ====================================
Estimate pass                                               L/4, plus 1 when offset mod 4 is
                                                            not 0
Last estimate beat to first cancel beat                     54 at most
Cancel pass                                                 L/4, plus 1 when offset mod 4 is
                                                            not 0
Last cancel beat to the next packet's first estimate beat   4
Total                                                       L/2 + 60 at most
=========================================================== ====================================

The extra cycle of a misaligned pass is its extra window word. The 54 cycles between the passes
are made up as follows.

* The sums of the last estimate beat leave the partition within 16 cycles of that beat reaching
  its pins at edge 3. With the two return stages, and S2 one cycle after S1, both sums reach
  the estimator about 22 cycles after the last estimate beat left the top input register.
* The estimator needs about 30 cycles.
* The cancel parameters must be at the partition pins 2 cycles before the first cancel beat,
  which itself needs 3 cycles to get there from the top input register. Their load thus
  overlaps the broadcast, and the 2 cycles left of the 54 cover the rest.

At L = 1,024 the total is 256 + 1 + 54 + 256 + 1 + 4 = 572 cycles against the required
L/2 + 64 = 576, or 2.36 million packets a second at 1.35 GHz against the required 2.34 million.
The limit of 576 is checked by the workload run of the top testbench (see Targets).

Lane count
~~~~~~~~~~

The lane count is set by the macro ``SIC_LANES``, or is 4 where that is not defined. It is
planned at 4 and accepted from 2 to 4. It is the default of the partition's parameter ``LANES``
and the top's own count, and the top's partition instances take it from the macro too, so that
neither a testbench nor the top overrides a parameter of the partition. A replica beat and a
window word still hold four samples, so with two or three lanes each beat goes through the
lanes in two cycles.

* The top paces the replica with ``rep_ready``. With two lanes it takes no beat in the cycle
  after a beat, and with three lanes none after three beats in consecutive cycles. Every beat
  in the top input register counts, discarded ones and the zero beats that fill a short stream
  too. Beats then reach the partitions no faster than the lanes take them.
* The lane input register still holds the whole beat and its four angles at edge 4. The
  broadcast keeps its 4 cycles and its equal latency in all six partitions.
* A lane serializer behind that register gives every lane one sample a cycle. A beat takes the
  lanes that the previous beat's last samples leave free, and its own remaining samples take
  the first lanes of the next cycle. A beat has more samples than there are lanes, so every
  beat spans exactly two cycles.
* After the amplitude scaling the terms of each beat are gathered back into its four
  positions. The word read for a beat is therefore issued one edge later than with four lanes,
  on the same edge R for both passes and in all six partitions. The word alignment, the bank
  slots and the write-back at R + 3 are those of four lanes.
* In the estimate pass the aligned window samples and rotated replica go through a second
  serializer in front of the correlator lanes. A lane adds only the cycles in which it holds a
  sample, so the lanes take unequal shares of a half. Lane 0 therefore starts each half from
  -(L/2) * 2^33 and the other lanes from zero, which removes the offsets of all L/2 products.
* A correlator cycle must not hold samples of both halves. The top holds ``rep_ready`` low
  for one cycle before the first beat of the estimate stream's second half, or before its
  second beat when offset mod 4 is not 0, because the correlator then takes beat t with word
  t + 1. With two lanes that cycle is free anyway.
* The extra word of a misaligned pass is read two edges after the last beat's word instead of
  one, so that its correlator cycle does not follow the last beat's without a gap. Its
  write-back is one edge later too, so after a misaligned packet the next first estimate beat
  follows the last cancel beat by 6 cycles instead of 5.
* The correlation sums leave the partition up to 3 cycles later: one for the later read, one
  for the second cycle of the last beat and one for the later extra word. Counted from the
  last beat at the top input register, the first cancel beat then follows within 56 cycles
  for an aligned packet and 58 for a misaligned one.

The budget below is counted at the top input register from one packet's first estimate beat to
the next packet's, without pauses in the replica stream. With three lanes the beats come in runs
of three, and a pass has ceil(L/12) - 1 free cycles between them, plus at most one for the
second half.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - 3 lanes
     - 2 lanes
   * - Estimate stream, first to last beat
     - L/4 - 1 + ceil(L/12) at most
     - L/2 - 2
   * - Last estimate beat to first cancel beat
     - 58 at most
     - 58 at most
   * - Cancel stream, first to last beat
     - L/4 - 2 + ceil(L/12)
     - L/2 - 2
   * - Last cancel beat to the next packet's first estimate beat
     - 4, or 6 misaligned
     - 4, or 6 misaligned
   * - Total at L = 1,024
     - 744
     - 1,084
   * - Limit at L = 1,024, from 2L/lanes + 64
     - 746
     - 1,088

At L = 1,024 with three lanes each half of 128 beats makes 43 runs with 42 free cycles, and
one free cycle lies between the halves, so each stream takes 340 cycles from its first beat to
its last. The total is at most 340 + 58 + 340 + 6 = 744 cycles. With two lanes it is at most
510 + 58 + 510 + 6 = 1,084. The specification's figure 2L/3 + 64 is 746.7 cycles at three lanes. The bench's
figure is a whole number of cycles, rounded up from the mean spacing, so we hold it to 746.

=========== ============================ ============================
Lanes       Limit at L = 1,024 (cycles)  Packets a second at 1.35 GHz
=========== ============================ ============================
4           576                          2.34 million
3           746                          1.81 million
2           1,088                        1.24 million
=========== ============================ ============================

The workload run of the top testbench prints ``FIGURE packet_cycles`` and fails above the limit
of the lane count it was built for. Lane counts 2 and 3 pass the testbench and synthesize (runs
L1 and L2). Only four lanes are laid out and signed off.

Window
------

Sample n of a beam (counted from the end of reset) sits at ring index s = n mod 4,096 and
belongs to word k = n >> 2. A word holds four samples and lives in one bank, which is two
``sram_256x64`` wrappers side by side.

============= ==================== =========================================
Field         Value                Note
============= ==================== =========================================
Bank          (s >> 2) & 3         equal to k mod 4
Address       s >> 4               0 to 255
Position      s & 3                bits 32p+31 to 32p of the 128-bit word
SRAM          A for positions 0, 1 A holds bits 63:0, B holds bits 127:64
              B for positions 2, 3
Sample        I in bits 31:16      both signed
              Q in bits 15:0
============= ==================== =========================================

============ ============ ============ ====== ======== ========= =====
Sample n     Ring index   Word k       Bank   Address  Position  SRAM
============ ============ ============ ====== ======== ========= =====
0            0            0            0      0        0         A
6            6            1            1      0        2         B
17           17           4            0      1        1         A
4,095        4,095        1,023        3      255      3         B
4,097        1            1,024        0      0        1         A
============ ============ ============ ====== ======== ========= =====

``beam_ingest`` packs four samples into a word and writes it when the fourth arrives, which
commits the word and advances ``win_count``. Writing word k evicts word k - 1,024 from the same
place (the last row above evicts word 0), and the four evicted samples go out as residuals in
order. Nothing is evicted before 1,024 words have been written, which makes the residual latency
4,096 samples.

The nominal rate is one sample every 8 cycles, but ingest accepts up to one sample every
4 cycles and the residual output sends up to one every 4 cycles. A beam that was held back can
therefore catch up at twice the nominal rate. ``beam_in_ready`` is low while the residual buffer
holds a whole word not yet sent, and during the eviction hold described under Scheduling and
drops.

Bank slots
~~~~~~~~~~

In a pass the words are read one an edge in ring order, and the word read at edge t is in bank
(w0 + t) mod 4. In the cancel pass it is written back at t + 3, when another bank is being
read. Each bank is thus busy on two consecutive edges out of four and free on the other
two, and ``beam_ingest`` uses those for its read of the evicted word and its write of the new
one. The table shows the slots for w0 mod 4 = 0.

=========== ============ ============ ============ ============
Edge mod 4  Bank 0       Bank 1       Bank 2       Bank 3
=========== ============ ============ ============ ============
0           pass read    write-back   ingest write ingest read
1           ingest read  pass read    write-back   ingest write
2           ingest write ingest read  pass read    write-back
3           write-back   ingest write ingest read  pass read
=========== ============ ============ ============ ============

The estimate pass keeps the same slots, with its write-back slots idle. With gaps in the replica
stream two reads of one bank are still at least 4 edges apart, and the two edges after each read
stay free. Ingest therefore does not wait for a pass. At its highest rate a beam needs one such pair of
slots every 16 cycles.

The read-modify-write stays inside the bank. The SRAM output goes straight into the bank's own
subtractors, and their result register drives the SRAM's write data. Only the cancellation terms
travel from the lanes to the banks, four a beat with 17-bit I and Q. A term can exceed 16 bits
when the amplitude is large, and it is saturated to 17 bits only, because the window sample has
16 and the subtraction then gives the residual of Interface, 'Numeric formats', exactly.

Hazards
~~~~~~~

The plan closes two window hazards that the design review found (Design review, findings 2
and 3).

* Both passes issue the read for a beat on the same edge R after the top input register. The
  4-cycle gap between packets at the top is then 4 cycles at the banks too, and each
  write-back lands before the next packet's first read. For packet A (offset 0, L = 1,024)
  followed by packet B (offset 1,016), which share words 254 and 255, A's last word is read at
  R + 255 and written back at R + 258, while B reads word 254 at R + 259 at the earliest.
* Alignment is done on the window side. Because lane j always takes replica sample 4t + j,
  each replica sample reaches its lane at edge 4, with or without gaps in the stream.
  ``word_align`` rotates window words to the lanes, and terms back to word positions, by
  offset mod 4. A word that straddles two beats is read when the later beat's terms reach its
  bank, and the earlier beat's terms wait in a one-word hold. A misaligned pass has L/4 + 1
  words, and the last is read on the edge after the last beat's word (two edges after with
  fewer lanes, see Lane count). Since L/2 is a multiple of 4, a beat always lies wholly in one
  half of the packet.

The first and last words of a packet can be partial. Positions outside the packet are written
back unchanged and add nothing to the sums.

Scheduling and drops
--------------------

Let C be a beam's count of committed words, w0 = offset >> 2 the packet's first word and
w1 = (offset + L - 1) >> 2 its last. All three are taken modulo 16,384, and their differences
are read as signed 14-bit numbers. Interface, 'Scheduling', gives the exact conditions, which
are these.

* A beam has committed the packet when w1 - C < 0. Otherwise the packet is early, and the
  scheduler waits.
* A beam is too close to eviction when C - w0 > 1,024 - M, where M = (2L/lanes + 64)/16 + 2
  words. The first term is what the beam can ingest at one sample every 4 cycles while the
  packet is processed, and the 2 words cover the pipeline between the pointer and the
  scheduler. Counts are whole words, so M is rounded up, and the limit 1,024 - M is
  1,018 - ceil(L/32) with four lanes, 1,018 - ceil(L/16) with two and 1,018 - ceil(L/24) with
  three.
* At L = 1,024 with four lanes, M is 38 words, and the packet starts only if all masked beams
  have C - w0 <= 986. A packet at offset 0 with 4,000 samples committed (C = 1,000) is dropped and
  counted in CNT_STALE.
* A packet whose masked beams have not all committed it within WAIT_LIMIT cycles of reaching the
  head of the queue is dropped and counted in CNT_TIMEOUT.

The start check assumes that the remodulator does not pause. To cover a pause, each masked beam
holds its ingest before evicting the packet's first word, from the estimate pass command until
the cancel write-backs have landed (the eviction hold). A long pause can stall the inputs of the
masked beams, but it cannot corrupt a packet or a newer sample.

A descriptor with an empty mask or a length out of range is dropped at the head of the queue,
counted in CNT_DESC_ERR, and takes no replica stream. The scheduler raises ``rep_ready`` only
for a stream that it expects, and ``rep_last`` ends each stream. A stream of the wrong length
is counted in CNT_REP_ERR. After a missing ``rep_last`` in any stream that the scheduler takes,
a dropped packet's included, it discards beats up to the next one and counts them. The count is
compared with the stream that was due next, which is the packet's own cancel stream after an
estimate stream, or the estimate stream of the next well-formed descriptor after a cancel
stream. The scheduler keeps the count until such a descriptor reaches the head, because a
malformed one takes no stream. A lost flag in a cancel stream has taken the next packet's
estimate stream, so that packet is dropped too and only its cancel stream is discarded. One
lost flag thus costs at most two packets (Interface, 'Replica'). A packet dropped as stale or
timed out has both of its streams accepted and discarded, is counted for its drop alone, and
leaves the next packet its own streams.

Beam disable (release 1.2)
--------------------------

Release 1.2 lets the control software take beams out of cancellation through BEAM_DISABLE
(Interface, 'Beam disable'), without any change at the descriptor or replica ports. It is made
after tape-out of release 1.1, as a metal-only change of the routed top from its spare cells,
so the partition, its views and its GDS stay those of release 1.1. A packet is now cancelled in
every enabled beam of its mask, where the requirements' invariant says every beam of its mask.

The scheduler's candidate register keeps the mask as sent. Its three uses of the packet's
beams, the window checks, the estimate pass command and the current-packet mask, read the
mask less the disabled beams instead. The cancel pass command, the sums that the estimator
combines and the beams whose BEAM_PARAM is loaded all follow the current-packet mask, so the
packet keeps the set of beams that it had at its start. A disabled beam is left out of the
packet altogether, also from the window checks, so a beam whose receive chain has stopped can
no longer hold the packets of its masks until WAIT_LIMIT and drop them in all their beams.
The empty-mask check still reads the mask as sent, because a packet whose beams are all
disabled must take its two replica streams. Dropped as a descriptor error it would take none,
and every later packet would take the streams of the one before it. Such a packet runs as a
packet of no beams. Its sums are complete at once, because no beam is masked, so its estimator
starts at the end of its estimate stream, and the scheduler counts the beats of both streams
itself.

The window checks read the mask two cycles ahead of the scheduler's decisions, through their
registered flags. A beam enabled in those two cycles would join a packet without its window
being checked. A write while some bit is set, the only kind that can enable a beam, therefore
holds back the start in its own cycle and the next. A write while every bit is 0 holds
nothing, so the timing of release 1.1 stays as it was.

We weighed two other forms.

* Clearing the disabled beams as the head is copied into the candidate register gives one set
  from the head on. But the empty-mask check then has to read the queue's head, and that path
  leaves about 60 ps at the slow corner, where the check needs three more gates. The layout
  missed by 58 ps there (run E1).
* Running a disabled beam with amplitude 0, as a dropped packet's cancel pass already runs,
  changes no window either. But the beam is still checked, commanded and held, and forcing the
  amplitude needs a gate on each of 96 bits, or a change inside the estimator.

BEAM_DISABLE is read back after the read data register. That register reads 0 at the
register's word, and the read-back select is a flop that each access loads with its match of
the word. The slave takes the read data only when a read completes, before it issues any
further access, so the read returns the register as it stood at the read. The path into the
read data register had no time for two more gates at the slow corner (the layout missed by
36 ps with the OR in front of it, run E1), while the path from it to the AXI slave kept
274 ps.

The decode taps nets that release 1.1 already has: the request address's bits 9:4 and bits 1:0
not all zero (the other registers' decode), bits 3 and 2, the access write and strobe bit 0,
the request, the acknowledge register's inverted output, and the first net of the core reset
tree. The ECO stage finds each by its function (``scripts/eco_nets.py``), so the script names
no generated net.

.. list-table:: Cells of the change, all from the spare groups of release 1.1 (run E1)
   :header-rows: 1

   * - Function
     - Cells
   * - BEAM_DISABLE bits: flop, hold cleared in reset, write multiplexer, bit to the scheduler
     - 6 SDFHx1, 6 NOR2x1, 6 AO22x1, 6 INVx4
   * - Read-back: select flop, its multiplexer with the inverter in its hold loop, its buffer,
       and the OR into the read data, bits 5:0
     - 1 SDFHx1, 1 AO22x1, 1 INVx2, 1 BUFx4, 6 OAI21x1
   * - Access, address decode of 0x030, write enable with strobe 0 and the reset
     - 8 NAND2x1, 4 NOR2x1, 2 BUFx4
   * - Mask uses, in place of the inverters of the candidate mask register
     - 6 NOR2x1, 2 NAND2x1
   * - Start hold: any bit set, the write's flop for the second cycle, the AND into the start
       register
     - 1 SDFHx1, 4 NAND2x1, 3 NOR2x1, 1 AOI21x1, 1 AO22x1, 1 BUFx4
   * - Scan links from each new flop to the next
     - 8 BUFx2

That is 75 of the top's 507 spare gates and flops. Each register bit takes one whole group near
the read data register, the read-back select another, and the decode stands at the middle of
those groups. The mask gates stand beside the inverters that they take over, and the start
hold beside the start register, in the groups nearest it that hold its cells. The eight flops
join the top's chain 1, next to the register
file, which grows from 2,014 to 2,022 flops and inversions. A buffer beside each drives the
scan wire to the next, so that its QN carries only its own group's loads. Run E1 has the paths
of the change at global and detailed route.

Release 1.3 is an all-layer release. BEAM_DISABLE is part of the RTL, in the form above, and
both levels are built from it by synthesis and the whole flow, so no ECO script runs and every
spare cell of both levels is free (``make spares``). The table of cells above belongs to release
1.2 alone. On the placed top the paths of the register have ample slack on ideal clocks at SS:
the disable bits into the scheduler +180.4 ps, the start hold +154.0 ps and the read-back into
the AXI read data +421.2 ps (``make disable-paths``, run G2). None needed a fix, and the final
top keeps +87.6, +160.5 and +400.5 ps, with at least 50.2 ps of hold at FF
(``make disable-paths-final``, run O1).

Clocks, resets and modes
------------------------

``clk`` is the core clock at 1.35 GHz (740.7 ps) and the only clock input. ``axi_clk`` is
``clk`` gated on every second cycle by ``clock_divider`` (675 MHz, 1,481.5 ps). Its rising edges
coincide with those of ``clk``, and the paths between the two domains are synchronous and timed.
It is forwarded on ``axi_clk_out``, and the AXI ports are timed against that pin.

The only synchronizers are the two ``reset_sync`` wrappers, one for ``rst_n`` on ``clk`` and one
for ``axi_rst_n`` on ``axi_clk``. Both resets are active low and asynchronous at the pins, and
synchronous after the synchronizer. ASAP7 has no scan flop with an asynchronous reset. No
register uses one, and ``clk`` must run during reset.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1, the divider passes every
``clk`` pulse, both synchronized resets are held inactive, and all registers of both levels
run on ``clk`` at 200 MHz. Each mode holds ``scan_en`` and ``test_mode`` constant by case
analysis at the ports of both levels. All registers are scan flops, and the clock gates are
ICGx1 cells behind ``clock_gate`` with their test enable on ``scan_en``, except the SRAMs'
gates, which the layout sizes up (Floorplan, 'Top'). Each partition has
eight chains and the top four, stitched after placement. Timing is signed off at the kit's SS
(0.63 V, 100 C), TT and FF corners with 5% OCV, 25 ps of setup uncertainty and 8 ps of hold
uncertainty in both modes.

The SRAMs' own gates follow the same rule, which makes the SRAMs behave in ``shift`` as in
release 1.0. Both gates of a bank are open while ``scan_en`` is high, so each SRAM is clocked
on every shift edge. The port registers are on the chains, so ``ce_in``, ``we_in``, the address
and the write data take the shifted values, and the SRAMs' contents are lost. A scan test
accepts this, because the core reset that follows it restarts the window counts, and the window
is filled again before a pass reads it. In a capture cycle ``scan_en`` is low and each gate
follows the scanned value of ``port_enable_q``.

SRAM gates on the partition's clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built without the eight SRAM gates, because on the clock net the tree builder gives
each gated SRAM a branch of its own, clocked well ahead of the registers, which costs hold
buffers at every SRAM input. The gates' clock pins are taken off the clock net for the tree
build command alone and joined again in the same stage, before any timing or repair, so no
stage sees an unclocked SRAM. Once the tree stands, each gate is joined to it through a BUFx4 of
its own:

* The gate's leaf is the ungated register leaf whose driver lies nearest to the gate's clock pin.
* The leaf's driver hangs on a short net, the leaf's input, driven by a BUFx4 of the tree. The
  gate's buffer is placed beside that BUFx4 and takes its input from the same net, so it stands
  one level above the leaf's input, and the SRAM is clocked at about the leaf input's arrival
  plus one buffer, as in release 1.1.
* The buffer drives the gate's clock pin (5.75 fF at SS) and the wire to the gate, up to 35 um,
  alone. The tree's net gains one BUFx4 input (about 0.6 fF) and a short wire.
* The stage stops with an error where the leaf's input is not driven by a buffer. Gates may
  share a feed net. On the partition of run G2 the four gates of banks 0 and 1 hang on one net
  of the tree's fourth level, the two of bank 2 on one leaf net, and those of bank 3 on two.
* ``make sram-paths`` checks on the final layout that each gate is the ICGx8DC and hangs on a
  BUFx4 that drives nothing else. The buffers are not marked dont_touch, because the later
  repairs leave clock nets alone, and that check would fail if one were changed.

In releases 1.1 and 1.2 each gate hung on the leaf's input net itself. The gate's load and wire
slowed the leaf buffer's input edge, so the 88 registers under those eight leaves arrived 266 to
287 ps at SS against 247 to 263 ps for the rest, and sign-off read a skew of 40.3 ps (run K3).
With the gates on buffers of their own no register leaf buffer sees their load, and the skew is
16.1 ps at SS (run G2). We kept the gate one level above the leaf input, not on the leaf input
behind its buffer, because the SRAM's read path sets the partition's setup slack after the
rotator, and a later SRAM clock would take that slack. Hanging the gates before the tree is
balanced was not chosen, because the tree builder then builds the gated branches apart from
the registers, as above.

The figures below come from the flow's extraction of the final partition, with the derates of
the SDC (5% on cells and wires, 10% on the SRAM's own arcs). The SRAM has a typical view only,
so its arcs are estimates at SS and FF alike. The gates' enable paths are endpoints of sign-off's
setup and hold at every corner in both modes.

.. list-table:: SRAM clocks and paths at the final partition (``make sram-paths``)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run G1)
     - Release 1.3 (run G2)
   * - SRAM clock after the registers' mean, SS
     - +11 to +27 ps
     - +8.7 to +20.7 ps
   * - SRAM clock after the registers' mean, FF
     - +4.7 to +11.9 ps (two SRAMs recorded)
     - +3.5 to +8.8 ps
   * - Read setup slack at SS, worst SRAM
     - 21.1 ps
     - 23.3 ps
   * - Input hold slack at FF, worst SRAM
     - 8.2 ps
     - 8.3 ps
   * - Hold buffers in the partition
     - 1,611
     - 1,729
   * - Port registers' spread, sign-off's port skew at SS
     - 18.9 ps (run K3)
     - 7.6 ps

Hold repair
~~~~~~~~~~~

The flow repairs hold at the clock tree stage, at global route and in the ECO stage, with the
scan enable free so that shift paths are repaired with the functional ones. In the partition of
release 1.3 the 1,729 hold buffers stand on four kinds of path (run A2):

* SRAM inputs, 1,046. The SRAM model asks 50 ps of hold, and the SRAM clock arrives about
  25 ps after the launching registers at FF with the derates, so each address, data and enable
  input takes two or three buffers.
* Input ports into their registers, 497. The port budgets give no minimum delay outside.
* Scan stitching, 174, one on each hop where the next flop is clocked later, and the scan
  inputs from the ports, 12.
* No register-to-register path of the lanes or the control takes one.

The count moves with the repairs' stepwise choices, by about 7% from run to run (1,611 in
release 1.1 on the same paths), and not with the clock skew that sign-off reports.

The hold repairs keep no setup margin. In release 1.3 the ECO stage put a third buffer on the
scan input ``scan_in[6]`` into ``u_pass_control.request_address_q[1]``, whose functional setup
then fell from +39.8 to +7.3 ps, the partition's worst (run A1). The release 1.1 layout closed
that path's hold with two buffers. Release 1.4 changed the RTL and constraints only where its
repairs needed, and its partition's worst setup path is again a scan input behind three hold
buffers, ``scan_in[6]`` into ``u_pass_control.tag_last_q[0]`` at +7.3 ps in the flow (run G3).
Giving every ``repair_timing -hold`` of the partition a ``-setup_margin`` of about 15 ps, so
that no hold buffer takes a path's setup under it, stays the fix for a later layout.

Core reset
~~~~~~~~~~

A core reset must not let the AXI slave hang, lose a write or accept an access while the
register file is in reset. The sequence is as follows.

* The synchronized core reset reaches the AXI slave first, through one ``axi_clk`` register.
  The register file, the scheduler, the estimator and the partitions enter reset 4 ``clk``
  cycles later.
* From then on the slave holds AWREADY, WREADY and ARREADY low and ends a transfer that it had
  already accepted with SLVERR. It treats the core as in reset until the delayed reset ends,
  and accepts transfers again on the second ``axi_clk`` edge after that.
* AW and W are accepted only together, in one cycle. A reset then cannot find a write whose
  address was accepted without its data.
* The detector and the remodulator discard all outstanding descriptors and replica streams
  while ``rst_n`` is low. A stream left over from before the reset is taken by the first
  packet, and the streams then stay out of step with the packets until the next core reset.
  Within one reset period, the count of beats after a missing ``rep_last``, taken in every
  stream that the scheduler accepts, keeps the packets and their streams in step.

SRAM contents survive a core reset, but the window counts restart from zero. An AXI reset alone
clears only the slave, and traffic on the other ports goes on.

The minimum lengths are those of Interface, 'Clocks and resets'. ``rst_n`` must stay low for
16 ``clk`` cycles, which covers the synchronizer (3 cycles), the 4-cycle delay and two
``axi_clk`` cycles (4 ``clk`` cycles) for the slave to sample the reset. That is 11 cycles,
and 16 leave a margin of 5.
``axi_rst_n`` must stay low for 8 ``axi_clk`` cycles, which covers its synchronizer and a
response channel held by a stalled master.

Sizes
-----

The requirements plan about 42,000 cells a partition and 30,000 for the top's own logic, or
about 282,000 in all. Synthesis of the four-lane RTL gives more. We keep the design as it is
synthesized: nothing was added or left out to move a count toward its plan, and the locked
ceilings of 84,000 and 60,000 still hold.

=============== ============== ============ ======== =====
Level           Planned        Synthesized  Over     Run
=============== ============== ============ ======== =====
Partition       42,000         46,089       9.7%     S2
Top, own cells  30,000         34,929       16.4%    S4
All levels      about 282,000  310,136      10.0%    S4
=============== ============== ============ ======== =====

The count at all levels is the sign-off command's, which takes each partition at its 45,869
logic cells. The plan gave one figure a level and none a unit. To see where the cells are, a
second synthesis keeps every module's border while it optimizes across them (``make
modules-LEVEL``). It gives the same 46,089 cells for the partition, and 34,228 for the top, 2%
below the top's flat netlist because the optimization differs at the borders.

.. list-table:: Partition cells by unit, four lanes
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Registers
     - Share
   * - ``cordic_rotator``
     - 4
     - 15,529
     - 1,284
     - 33.7%
   * - ``correlator``
     - 4
     - 14,005
     - 2,080
     - 30.4%
   * - ``amplitude_scale``
     - 4
     - 6,065
     - 640
     - 13.2%
   * - ``window_bank``
     - 4
     - 4,640
     - 1,120
     - 10.1%
   * - ``beam_ingest``
     - 1
     - 1,348
     - 578
     - 2.9%
   * - ``correlation_reduce``
     - 1
     - 1,265
     - 241
     - 2.7%
   * - ``pass_control``
     - 1
     - 899
     - 339
     - 2.0%
   * - ``phase_ramp``
     - 1
     - 521
     - 108
     - 1.1%
   * - ``word_align``
     - 1
     - 356
     - 352
     - 0.8%
   * - ``replica_input``
     - 1
     - 195
     - 129
     - 0.4%
   * - partition level (port registers, buffers and logic between units)
     -
     - 1,266
     -
     - 2.7%
   * - Total
     -
     - 46,089
     - 6,872
     -

The lanes set the partition's size. The four rotators, correlators and scalers take 35,599
cells, 77% of the partition, and their structure is where the plan's figure fell short.

* A rotator lane (3,882 cells, 321 registers) is unrolled in full. The quadrant step and each
  of the seven stages of two micro-rotations register x, y and the residual angle, and the
  two micro-rotations of a stage are two 18-bit add-subtract steps in series.
* A correlator lane (3,501 cells, 520 registers) has four 16 by 16 Booth products. To fit a
  cycle at 1.35 GHz the products and both 44-bit half sums are held in carry-save form, so 440
  of its registers hold sum and carry pairs.
* A scaling lane (1,516 cells) multiplies both parts of the rotated replica by the 16-bit
  amplitude with nine Booth digits, over two cycles.

.. list-table:: Top cells by unit, four lanes
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Registers
     - Share
   * - ``joint_estimator``
     - 1
     - 19,438
     - 2,388
     - 56.8%
   * - ``scheduler`` (with ``window_check``)
     - 1
     - 2,722
     - 598
     - 8.0%
   * - ``replica_broadcast``
     - 1
     - 2,164
     - 842
     - 6.3%
   * - ``register_file``
     - 1
     - 2,149
     - 480
     - 6.3%
   * - ``correlation_collect``
     - 1
     - 1,980
     - 780
     - 5.8%
   * - ``descriptor_queue``
     - 1
     - 1,676
     - 1,472
     - 4.9%
   * - ``partition_stage``
     - 6
     - 1,620
     - 1,398
     - 4.7%
   * - ``axi_lite_slave``
     - 1
     - 227
     - 88
     - 0.7%
   * - ``reset_sync`` (2) and ``clock_divider``
     - 3
     - 9
     - 5
     - 0.0%
   * - top level (port buffers and logic between units)
     -
     - 2,243
     -
     - 6.6%
   * - Total
     -
     - 34,228
     - 8,055
     -

The joint estimator is larger than the rest of the top together, and it holds the top's excess.
It brings the 24 sums of six beams to one exponent and combines them across the mask in its own
logic (11,380 cells), and it has a vectoring CORDIC (3,711 cells), four pipelined multipliers
(4,053 cells), two serial dividers and the loss table. These run within the 30 cycles between
the passes, so its datapaths are wide and parallel.

Floorplan
---------

Beam partition
~~~~~~~~~~~~~~

The plan's first estimate was about 78 by 207 um. Its 42,000 cells at about 0.12 um2 take
5,040 um2, and the eight SRAMs of 16.72 by 42 um take 5,618 um2. At 66% utilization (cells and
macros over the core) that needs 10,658 / 0.66 = 16,148 um2, and a column of four SRAMs (168 um)
with the north and south bands gave the height.

The first synthesized netlist with scan (run P5) took 7,030 um2 of cells, not 5,040, so the
core needs (7,030 + 5,618) / 0.66 = 19,164 um2. The area is fixed by the 66% start, so the
partition's width decides the top's shape (see Top below). We take the width that makes the
top 2:1: six partitions of width W at a 4 um channel pitch, over a strip and margins of about
34 um, give 6 x (W + 4) = 2 x (19,164 / W + 34), whose root rounded to the placement grid is a
core of 83.05 by 230.85 um and a die of 85.104 by 233.010 um (utilization 65.97% at the start).
The flow's outline script does this sum from the synthesized area. The outline followed the
netlist until RTL freeze and is now fixed at that core (see RTL freeze below); the script still
prints the sum for the current netlist, which after the rebudget of the port constraints needs
83.160 by 231.120 um, and the fixed core holds it at 66.15%.

* The four A SRAMs form a column along the west edge, mirrored so that their pins face east.
  The four B SRAMs form a column along the east edge in R0, with their pins facing west. Each
  column is stacked without gaps, which leaves no short rows between the SRAMs.
* Bank b's two SRAMs sit at the same height and face each other across the middle column. A
  2 um halo on each pin face leaves a middle column of 83.05 - 2 x (16.72 + 2) = 45.6 um.
* Standard cells then have about 13,550 um2 of free area, which the synthesized cells with
  scan fill to 52%. Repair and the clock tree take this to 67.6% of the core (run P8).

.. list-table::
   :header-rows: 1

   * - Module
     - Placed
   * - ``window_bank`` (x4)
     - middle column at its bank's height, against both SRAM pin faces
   * - ``word_align``
     - between the bank logic and the lanes, where read data and terms cross between the A
       and B sides
   * - lanes (``cordic_rotator``, ``amplitude_scale``, ``correlator``)
     - centre of the middle column
   * - ``beam_ingest``
     - north band, under the beam ports
   * - ``replica_input``, ``phase_ramp``, ``pass_control``
     - south band, under the south ports

The beam streams (68 signal pins) sit on the north edge and all other signals (254 pins) on
the south edge, on M5, with ``clk`` at the middle of the south edge. Routing is M1 to M6. The
SRAMs block M1 to M4, so only M5 and M6 cross them. Power uses M1 rails (doubled on M2 as in the
kit's grid) and M5 and M6 straps. The M5 straps also pick up the SRAMs' M4 supply pins, and the
partition's supply pins are on M6.

Top
~~~

The six partitions stand in one row along the north edge, all in R0, at a pitch of 89.088 um
with 3.984 um plain channels between them. The partitions' pins lie on their own M5 tracks, so
the pitch and each partition's x are whole M5 pitches (48 nm), which keeps those pins on the
top's tracks (run P13). The height is a 4 um north margin for the beam port buffers, the
233.010 um partitions, a halo under them that keeps the partition pins free, and the 25.65 um
logic strip along the south edge. The die is 534.544 by 267.840 um, 2.00 to 1. With the first estimate of 78 by 207 um partitions it would have been 492 by 240 um;
at the planned 78 um width and the real area it was 492 by 289 um, 1.70 to 1, which the outline
check failed.

Over the partitions the top has only M7, which runs north and south. All east-west signals of
the top therefore run in the strip on M2, M4 and M6. The busiest point is the west side of the joint
estimator, which sits at the middle of the strip. The table counts the wires that cross there.

.. list-table::
   :header-rows: 1
   :widths: 70 10 10 10

   * - Group
     - Width
     - Copies
     - Wires
   * - replica beat (``rep_valid``, ``rep_data``) to partitions 3 to 5
     - 65
     - 1
     - 65
   * - shared command fields (``cmd_pass``, ``cmd_offset``, ``cmd_length``, ``cmd_step``)
     - 53
     - 1
     - 53
   * - own ``cmd_valid`` from the scheduler, partitions 3 to 5
     - 1
     - 3
     - 3
   * - own ``cmd_phase`` and ``cmd_amplitude`` from the estimator, partitions 0 to 2
     - 32
     - 3
     - 96
   * - sums (``corr_valid``, ``corr_data``, S1 and S2 on two cycles), partitions 0 to 2
     - 65
     - 3
     - 195
   * - window pointers and status (``win_count``, ``win_full``, ``stat_*``), partitions 3 to 5
     - 18
     - 3
     - 54
   * - scheduler and estimator (energy 27, length 12, mask 6, start, done, combined step 24)
     - 71
     - 1
     - 71
   * - estimator results to the register file (data 32, index 3, valid)
     - 36
     - 1
     - 36
   * - core reset, ``scan_en``, ``test_mode``
     - 3
     - 1
     - 3
   * - Total
     -
     -
     - 576

The estimator writes FINE_STEP and the six BEAM_PARAM words into the register file one word a
cycle after each estimate, which needs 36 wires instead of 216. On the east side of the
estimator the count is 469, and it is lower at every other point of the strip.

The horizontal tracks come from the technology LEF and the kit's track grid.

===== ====== ==================================================== ==============
Layer Pitch  Tracks                                               Per um
===== ====== ==================================================== ==============
M2    36 nm  7 in each 270 nm row, one of them under the rail     22.2
M4    48 nm  all                                                  20.8
M6    64 nm  all                                                  15.6
Total                                                             58.7
===== ====== ==================================================== ==============

At half use the strip offers 29.3 tracks per um of height, so 576 wires need 19.6 um. We keep
26 um (96 rows, 25.92 um), where the three layers have 576 + 540 + 405 = 1,521 tracks and the
wires take 38% of them. The margin is for the strip's own cells. Their 30,000 cells take about
3,600 um2, 28% of the strip on average but much more at the west end, where the queue alone has
1,536 flops. We count the wires again from the written RTL before the top floorplan is fixed.

* The west end of the strip holds the descriptor queue, the scheduler, the replica input and the
  register file. The descriptor and replica pins are on the west edge beside it, and the AXI
  pins on the south edge below it, next to ``axi_lite_slave``.
* The replica's strip stage sits just west of the estimator, so that neither hop of the
  broadcast is much longer than 250 um. Each partition's own stages sit directly under it.
* Beam p's pins sit on the north edge directly above partition p, and the scan pins of
  partition p on the south edge below it.
* Signals use M1 to M7, with only M7 over the partitions. M8 and M9 carry power. The top's
  straps reach the partitions' M6 supply pins through M7, and the strip's M5 straps reach M8
  through stacked vias.

The clock pin is at the middle of the south edge. The top's tree is balanced to the six
partition clock pins, and the top's own registers are balanced to the partitions' registers
with the clock latency of the partition's timing view. The tree builder balances a partition by
the longest path of its own tree (``max_clock_tree_path``, 310 ps at SS), while the partition's
registers sit near the mean of that tree, so it left them about 60 ps ahead of the top's (run
P13). The partition's views session therefore also writes the mean arrival at its registers
from the clock pin (222.8 ps at SS on the final partition), and after the tree the top's clock
stage puts one to four buffers in front of each partition's clock pin, until that pin's arrival
plus the partition's mean lies within half a buffer of the top registers' mean less 10 ps. The
10 ps favour the partitions' outputs to top pins, which had the least flat slack.

Inside the partition each SRAM is clocked by its own gate (Power, 'SRAM clock gating'). The
RTL's ICGx1 would drive the 25 fF clock pin with over 250 ps of slew at SS, so the floorplan
swaps each of these eight gates for an ICGx8DC (38 ps into the pin at SS) and holds it on the
free sites of the pin's row nearest the pin face, a few microns from the pin. The gates are
kept off the tree while it is built, so that the SRAMs are not clocked ahead of the registers.
Each gate is then fed by a BUFx4 of its own, placed beside the tree buffer that drives the
nearest ungated leaf's input and fed from that buffer's input (Clocks, resets and modes, 'SRAM
gates on the partition's clock tree'). On the routed partition the SRAM clocks arrive 8.7 to
20.7 ps after the registers' mean at SS and 3.5 to 8.8 ps after it at FF, every read path out
of an SRAM has 23.3 ps of setup slack or more, and every SRAM input 8.3 ps of hold or more, with
1,729 hold buffers in the partition (``make sram-paths``, run G2; release 1.1: 1,611).

Spare groups of the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's spare groups (Power, 'Spare cells') stand on a grid along the strip, 14 columns of
about 37 um in its two row bands, and four in each unit where a control change lands: the
descriptor queue, the scheduler and the register file. A unit's registers are sorted by x and
split into four parts of equal count, and a group stands at the middle of each part's
registers. A middle that falls off the rows, on a blockage or on a group already placed moves
to the nearest free place on a row, trying the nearest rows and up to three group widths
either side, and the stage stops with an error where none is free. The grid is wider than
release 1.2's 29.6 um, so the top keeps about 1% of its cell area in spares while the control
units hold 12 groups instead of three. The north margin holds the beam port buffers and no
group, so a change on a north port path takes cells from the strip, about 240 um away, and a
register for it costs a long wire. Every spare flop is on ``clk``. A register on ``axi_clk``
is made from a spare flop with the group's AO22x1 as a hold multiplexer on the divider's
enable, which costs a whole group. The ECO of release
1.2 took 75 spares, most of them from the strip between x = 75 and 194 um, where the
register file and the scheduler lie, and left few there (integration notes, 'Spare cells').

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 97c4fa9. The later commits to ``rtl/`` add the two- and three-lane
configurations, and at four lanes both levels still synthesize to the same netlists, byte for
byte (runs L1 and L2). After the freeze an RTL change needs a reason from a report, a review or
a failing test. The outlines that the 66% start and the 2:1 top give for that RTL are:

=========== ========================= ============ ============ ===========================
Level       Die (um)                  Die (um2)    Core (um2)   Start
=========== ========================= ============ ============ ===========================
sic_beam    85.104 x 233.010          19,830.1     19,172.6     65.97% (run P8)
sic_top     534.544 x 267.840         143,172.3    141,473.0    2.00:1, channels 3.984 um
=========== ========================= ============ ============ ===========================

Power
~~~~~

Static IR drop may be at most 3% of the supply on each rail. A cell inside a partition sees the
top's drop to the partition pins plus the partition's own, so we share the limit as 1% inside
the partition and 2% in the top.

Each SRAM is counted at 3 mW at full access on top of its Liberty clock power (about 3.6 mW with
a free-running clock), so the grids are sized for about 6.7 mW an SRAM, or 54 mW for the eight
SRAMs of a partition. This figure is an estimate, because the SRAM model is abstract.

SRAM clock gating
^^^^^^^^^^^^^^^^^

The SRAM's Liberty charges its clock pin 1.345 pJ on every rising and every falling edge,
whatever ``ce_in`` is (the library's energy unit follows from its 1 pF and 1 V units). That is
2.69 pJ a cycle, or 3.64 mW an SRAM with a free-running clock at 1.35 GHz, and 29.1 mW for the
eight SRAMs of a partition. With their leakage (1.0 mW), their data pins (0.15 mW) and the
3 mW that sign-off adds to each, the SRAMs made 54.3 mW of the partition's 62.0 mW in release
1.0 (run S6). The top's figure is its own 11.4 mW plus each partition at the partition's own
figure, 383.3 mW in all (run S7).

Release 1.1 clocks each SRAM through a clock gate of its own in ``window_bank``
(``u_sram_a_gate`` and ``u_sram_b_gate``), enabled by ``port_enable_q``, the chip enable that
the SRAM samples on the same edge. The clock pin then toggles only on an access. From Bank
slots, a pass reads a bank on one edge in four, and the cancel pass adds the write-back for
two in four. Ingest adds a read and a write for each word that it stores in the bank.

We measured the duty in the workload run of the top testbench, over the whole run as the
sign-off power check takes it (34,498 edges in 25,528 ns, run D1). A beam counts as in a
packet's mask from the estimate command at its pass control to the last write-back of the
cancel pass in the bank. Every packet of that run holds all six beams, so no edge falls in a
packet that leaves a beam out, and the edges out of the mask are those of the window fill, with
ingest alone. The six beams gave the same counts, and each SRAM's gated pulses equal its
enabled edges.

.. list-table:: SRAM enable duty by bank, the same in all six beams (run D1)
   :header-rows: 1

   * - Bank
     - Whole run
     - In the mask (5,690 edges)
     - Out of the mask
     - Ingest accesses, whole run
   * - 0
     - 7.96%
     - 36.77%
     - 2.27%
     - 2.35%
   * - 1
     - 7.91%
     - 36.50%
     - 2.27%
     - 2.35%
   * - 2
     - 7.95%
     - 36.73%
     - 2.27%
     - 2.35%
   * - 3
     - 7.91%
     - 36.50%
     - 2.27%
     - 2.35%

Banks 0 and 2 take the extra words of the misaligned packets. The mean duty is 7.93%, so an
SRAM's clock power falls from 3.64 to 0.29 mW, a saving of 3.35 mW an SRAM and 26.8 mW a
partition. The 3 mW that sign-off adds to each SRAM does not depend on the activity and stays.
A clock gate (ICGx1) costs about 0.9 uW over the workload (the mean of the partition's 76
gates in run S6). The SRAMs' gates are the larger ICGx8DC, whose clock pin takes 5.7 fF on
every edge, about 5 to 7 uW each, or about 50 uW for the eight of a partition. That is 0.1% of
the target, so the estimate leaves it out, as it leaves out the SRAM clock nets behind the
gates (21 uW each at the full rate in run S6).

.. list-table:: Expected power at TT over the workload, as sign-off measures it
   :header-rows: 1

   * - Level
     - Release 1.0 (runs S6, S7)
     - Gated, workload duty 7.93%
     - Target
   * - Partition
     - 62.0 mW
     - 35.2 mW
     - 48 mW
   * - Top with its six partitions
     - 383.3 mW
     - 222.6 mW
     - 300 mW

These figures are estimates, because the SRAM model is abstract and typical only, and because
they add the measured duty to the figures of release 1.0. The sign-off runs of the gated
layouts gave 35.15 mW for the partition (run S10) and 222.14 mW for the top with its six partitions (run S11),
and those of release 1.3 gave 35.16 mW and 222.75 mW (run S17).

The workload spends most of its run filling the window, so it says little about sustained
traffic. With back-to-back packets of L = 2,048 a bank is accessed on about 38.6% of the edges
at the highest ingest rate, which gives about 44 mW for the partition from the SRAMs' share
alone. The rest of the partition, 7.7 mW in the workload, was measured while the beam was in a
packet's mask on 16.5% of the edges, and the lanes, with 77% of the cells, work only in a
pass. Sustained traffic can therefore take the partition past 48 mW. The testbench's
``back_to_back`` run measures it (``make power-back-to-back``, run W1): with packets of
L = 1,024 on all six beams at the scheduler's limit each SRAM gate opens on 35.5% of the edges,
and a partition draws 67.9 to 68.0 mW and the top with its partitions 424.5 mW at TT. Both
are over their targets, which hold for the workload only, and the integration notes give the
figures to the chip.

The power grids stay as sized in release 1.0, for 6.7 mW an SRAM at full access, so the static
drop that sign-off reads over the workload (run S10) is below what sustained traffic draws.
A gate that stays open costs 3.35 mW and changes nothing that the testbench sees, so the RTL
asserts that each gated SRAM clock pulses only on an access, and ``make sram-duty`` counts the
pulses against the enabled edges. If an SRAM must run ungated after tape-out, its gate's enable
can be moved to the tie-high cell of the spare group between its bank's two SRAMs with a
metal-only change. That change has not been tried.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for metal-only fixes, about 1% of their standard-cell
area. They are added after the first global placement, once the scan chains are stitched, so
that no spare flop joins a chain. Detailed placement then legalizes them with the other cells.
A group stands in one row and holds the cells below, with one TIEHIx1 and one TIELOx1 in its
middle (15 cells, 1.65 um2). The gates are LVT, the faster of the flow's two thresholds, and
the flop is the RVT scan flop that most registers use.

=========== ===== ==========================================
Cell        Count Inputs
=========== ===== ==========================================
NAND2x1     2     TIEHI
NOR2x1      2     TIEHI
AOI21x1     1     TIEHI
OAI21x1     1     TIEHI
XOR2x2      1     TIELO
INVx2       1     TIEHI
INVx4       1     TIEHI
BUFx2       1     TIELO
BUFx4       1     TIELO
AO22x1      1     TIELO
SDFHx1      1     CLK on the clock, D, SI and SE on TIELO
=========== ===== ==========================================

Inverting cells sit on the TIEHI and the others on the TIELO, so every spare output rests at 0,
and every output is left open. The kit has no 2:1 multiplexer, so a multiplexer is the AO22x1
with the group's INVx2 on the select. The spare flop hangs on the clock tree like any register,
because a register with a tied clock is unclocked to the timer and fails the check of the
constraints in sign-off. It stays out of the scan chains.

Spare gates, tie cells and tie nets are dont_touch, because repair resizes or removes cells that
drive nothing. The spare flops are left free, because a tree builder may refuse to rewire a
dont_touch register on the clock. They came through every stage unchanged all the same (run
P17).

.. list-table:: Spare groups (partition run P17, top run G2)
   :header-rows: 1

   * - Level
     - Where
     - Groups
     - Cells
     - Area
   * - ``sic_beam``
     - grid of 6 by 11 points (about 14 by 21 um) that fall on rows clear of the SRAMs, their pin
       keep-outs and the hold-buffer zones (34), between the two SRAMs of each bank (4), at the
       middle of each lane's rotator and scaling registers (4) and of each correlator's (4)
     - 46
     - 690
     - 75.8 um2, 0.97% of the final cell area of 7,846.4 um2 (run G2; 0.94% of 8,041.8 um2 in
       run P17)
   * - ``sic_top``
     - grid of 14 by 21 points (about 37.0 by 12.8 um), of which only two rows fall in the strip
       (28), and four in each of the descriptor queue, the scheduler and the register file (12;
       Floorplan, 'Spare groups of the top'). Release 1.2 had 36 and 3.
     - 40
     - 600
     - 65.9 um2, 0.99% of the final cell area of 6,647.8 um2 (run G2)

A group whose point lies in one of the partition's unit bands joins that band's unit, because
the placer keeps a band to its own unit's cells. Each level's ``reports/spares.txt`` lists the
groups with their points. A spare is named ``spare_GROUP_CELL_N`` (``spare_bank_2_NAND2x1_1``),
and a group's tie nets ``spare_GROUP_high`` and ``spare_GROUP_low``.

A metal-only fix takes the nearest group that has the cell it needs.

* Each input of the spare is disconnected from its tie net and connected to its new driver. The
  tie net keeps its other pins, so the tie cell stays in use.
* The spare's output is connected to the loads, which are taken off their old driver.
* An input that the fix holds constant (B of a NAND2x1 used as an inverter) stays on the group's
  TIEHI, or moves to its TIELO.
* A spare flop keeps its clock leaf. Its D, and SE and SI if it is to join a chain, move off
  the TIELO, and the scan shift test then needs the new chain order.
* Only the touched nets lose their wires and are routed again (incremental global route, then
  detailed route). No cell is moved or resized, so the fix changes metal and vias alone, which a
  sign-off configuration for the fix can hold with a frozen check on the base layers.

Port budgets
------------

The top's external delays are the required I/O delays. Both directions of a handshake take
their interface's budget, and every port has a BUFx4_ASAP7_75t_R driver and a 5 fF load.

=================== =========================================== ====== ============================
Interface           Ports                                       Edge   Budget
=================== =========================================== ====== ============================
Beam samples in     ``beam_in_valid``, ``beam_in_ready``,       north  370 ps on ``clk``
                    ``beam_in_data``
Residuals out       ``res_out_valid``, ``res_out_ready``,       north  300 ps on ``clk``
                    ``res_out_data``
Descriptors         ``desc_valid``, ``desc_ready``,             west   300 ps on ``clk``
                    ``desc_data``
Replica             ``rep_valid``, ``rep_ready``, ``rep_last``, west   330 ps on ``clk``
                    ``rep_data``
Control             ``axi_*``                                   south  590 ps on ``axi_clk`` at
                                                                       ``axi_clk_out``
Test                ``scan_in``, ``scan_out``                   south  40% of the 5 ns period in
                                                                       ``shift``, 50% of the
                                                                       ``clk`` period in ``func``
Clock and resets    ``clk``, ``rst_n``, ``axi_rst_n``           south  none, the resets are
                                                                       asynchronous
=================== =========================================== ====== ============================

Every partition port but ``clk``, ``scan_en``, ``test_mode`` and the scan ports is registered
at the partition boundary. Each boundary path therefore runs from a register in one level to a
register in the other. Its cycle is split once between the levels, and one set of budgets
serves all six instances.

* A south-edge port connects to the top's per-partition stage under the partition. The
  partition's input or output delay is the top's share of that path (clock to output, wire and
  buffers, and the clock skew between the two registers), taken at the worst of the six
  instances. The partition's share is what remains of the period after the setup uncertainty.
* A north-edge port connects straight to a top pin through a port buffer in the north margin.
  The partition's budget is then the top's budget for that interface plus the buffer and the
  4 um wire.
* ``clk``, ``scan_en``, ``test_mode`` and the scan ports pass through buffers only. ``scan_en``
  and ``test_mode`` are constants by case analysis. The scan ports take the top's scan budget
  in each mode plus the wire from the top's south pins across the strip.

The numbers are set in the partition's constraints, and were rebudgeted once, from the first
flat timing run with extracted parasitics (run F1). Where the worst of the six instances used
more time outside the partition than its budget and the partition alone had the slack to give
it, the budget became that time plus the 25 ps setup uncertainty, rounded up to 10 ps. That
raised ``rep_*``, ``cmd_*``, ``stat_*`` and ``rst_n``. The other groups keep their budgets,
because the partition alone has not the slack to give them more. The table gives each port
group's budget against its worst flat slack over the six instances (setup at SS, hold at FF),
before and after. It is written by ``scripts/budget_table.py``.

.. list-table:: Partition port budgets against flat slack, before (run F1) and after (run F2)
   :header-rows: 1

   * - Port group
     - Direction
     - Budget before (ps)
     - Budget after (ps)
     - Setup slack before (ps)
     - Hold slack before (ps)
     - Setup slack after (ps)
     - Hold slack after (ps)
   * - ``rep_*``
     - in
     - 250
     - 350
     - 201.8 (u_beam_5, slow)
     - 37.4 (u_beam_3, fast)
     - 146.0 (u_beam_5, slow)
     - 55.9 (u_beam_3, fast)
   * - ``cmd_*``
     - in
     - 250
     - 420
     - 144.8 (u_beam_4, slow)
     - 39.3 (u_beam_3, fast)
     - 116.4 (u_beam_5, slow)
     - 55.4 (u_beam_4, fast)
   * - ``corr_*``
     - out
     - 250
     - 250
     - 15.2 (u_beam_0, slow)
     - 80.5 (u_beam_4, fast)
     - 40.6 (u_beam_0, slow)
     - 78.1 (u_beam_3, fast)
   * - ``win_*``
     - out
     - 250
     - 250
     - 47.0 (u_beam_5, slow)
     - 105.2 (u_beam_2, fast)
     - 72.4 (u_beam_5, slow)
     - 100.7 (u_beam_1, fast)
   * - ``stat_*``
     - out
     - 250
     - 370
     - 161.6 (u_beam_5, slow)
     - 76.1 (u_beam_1, fast)
     - 181.1 (u_beam_5, slow)
     - 52.8 (u_beam_1, fast)
   * - ``beam_in_*``
     - in
     - 400
     - 400
     - 26.3 (u_beam_0, slow)
     - 21.8 (u_beam_1, fast)
     - 17.1 (u_beam_3, slow)
     - 22.8 (u_beam_2, fast)
   * - ``beam_in_*``
     - out
     - 400
     - 400
     - 19.1 (u_beam_3, slow)
     - 66.5 (u_beam_5, fast)
     - 58.1 (u_beam_2, slow)
     - 50.0 (u_beam_1, fast)
   * - ``res_out_*``
     - in
     - 330
     - 330
     - 20.4 (u_beam_1, slow)
     - 25.7 (u_beam_5, fast)
     - 36.9 (u_beam_4, slow)
     - 26.8 (u_beam_5, fast)
   * - ``res_out_*``
     - out
     - 330
     - 330
     - 7.3 (u_beam_2, slow)
     - 61.1 (u_beam_0, fast)
     - 58.1 (u_beam_3, slow)
     - 46.5 (u_beam_1, fast)
   * - ``rst_n``
     - in
     - 400
     - 410
     - 155.6 (u_beam_2, slow)
     - 123.3 (u_beam_1, fast)
     - 95.6 (u_beam_5, slow)
     - 119.3 (u_beam_1, fast)
   * - ``scan_in*``
     - in
     - 500
     - 500
     - 43.0 (u_beam_0, slow)
     - 23.8 (u_beam_1, fast)
     - 38.6 (u_beam_0, slow)
     - 25.4 (u_beam_1, fast)
   * - ``scan_out*``
     - out
     - 500
     - 500
     - 8.5 (u_beam_2, slow)
     - 67.7 (u_beam_4, fast)
     - 7.2 (u_beam_2, slow)
     - 38.9 (u_beam_1, fast)

Targets
-------

The README gives each target's measured figure with the run that made it.

=========================== ========================================= ==========================================
Target                      Value                                     Measured by
=========================== ========================================= ==========================================
Core clock                  740.7 ps at SS with 5% OCV, hold at FF    sign-off timing, both modes, extracted
                            too                                       parasitics
Throughput                  2L/lanes + 64 cycles, 576 at L = 1,024    workload run of the top testbench
                            with four lanes (Lane count)              (``bench_packet_cycles``)
Cells                       42,000 a partition, 30,000 top, planned   synthesis report of the first netlist
                            (locked ceilings 84,000 and 60,000);      (Sizes)
                            46,089 and 34,929 synthesized
Partition utilization       66% at the start, outline then fixed      floorplan check in CI
Top outline                 about 2 to 1, channels at most 8 um       floorplan check in CI
SLVT share                  at most 28% of cells                      project script on the routed netlists
IR drop                     1% partition, 2% top                      sign-off drop check at each level
Routing layers              partition M1 to M6, top M1 to M7,         sign-off routing check
                            M8 and M9 for power
Scan                        8 chains a partition, 4 at the top        scan shift simulation through every
                                                                      chain
Flat timing                 every instance meets, both levels         project flat timing script
                            together
Broadcast and write-back    4 cycles at most, equal in all six, no    testbench assertions
                            bank read and written on one edge
Cancellation depth          see below                                 depth run of the top testbench
=========================== ========================================= ==========================================

Cancellation depth
------------------

A clean packet whose replica has a constant envelope near the 8-bit full scale, with residual
Doppler within half a bin, is cancelled by at least 50 dB (Interface, 'Cancellation depth'). The reference model's study (``model/sic_run.py
depth``) gives 53.8 dB as the worst case, with the 16-bit rounding of weak packets setting the
floor. The same study shows what the fixes of review findings 7 and 8 are worth: with the phase
left at the packet's middle the worst depth is -3.0 dB, without the loss correction 8.8 dB, and
with only the cancel rotator's gain folded -4.3 dB.

References
----------

* Interface.
* Design review.
* Sharaf El-Din El-Nahas, Ammar Mottie Al Hosainy and Magdy M. Saeb, "Design and
  Implementation of Cosine Transforms Employing a CORDIC Processor", 24th National Radio
  Science Conference (NRSC 2007), section II, 'CORDIC Theory'.
