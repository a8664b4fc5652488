Interface
=========

The canceller is seen from outside through `sic_top`. The beam partition `sic_beam` is
hardened once and placed six times, so its own ports are specified here as well, for the
partition testbench and for chip integration of the partition views.

All times are in cycles of `clk` (740.7 ps) unless an `axi_clk` cycle is named. A handshake
transfers on a rising edge of its clock where valid and ready are both high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - `clk`
     - in
     - Core clock, 1.35 GHz. The only clock input.
   * - `axi_clk_out`
     - out
     - `axi_clk`, which is `clk` gated on every second cycle (675 MHz, high for half a `clk`
       cycle). Its rising edges coincide with rising edges of `clk`. The AXI ports are timed
       against this pin.
   * - `rst_n`
     - in
     - Core reset, active low, asynchronous at the pin.
   * - `axi_rst_n`
     - in
     - AXI reset, active low, asynchronous at the pin.
   * - `test_mode`
     - in
     - 1 in scan shift and capture. Enables `axi_clk` on every `clk` cycle and holds both
       synchronized resets inactive.
   * - `scan_en`
     - in
     - Scan shift enable. Also the test enable of every clock gate.

Both resets pass through a two-stage synchronizer on their own clock and are synchronous
inside. No register has an asynchronous reset, so `clk` must run while `rst_n` is low.

Minimum reset lengths:

* `rst_n` low for at least 16 `clk` cycles. This covers the synchronizer (3 cycles), the
  4-cycle delay between the AXI slave's stop and the register file's reset described below,
  and two `axi_clk` cycles for the slave to sample it.
* `axi_rst_n` low for at least 8 `axi_clk` cycles (16 `clk` cycles). This covers the
  synchronizer and a response channel that is held by a stalled master.

Core reset alone (`rst_n`):

* Clears the descriptor queue, the scheduler, the estimator, the replica broadcast, the
  register file (to the reset values below) and every partition's pointers and pipelines.
  SRAM contents are not cleared. The window counts start again from zero, so residuals are
  first sent again 4,096 samples after reset.
* While the core is in reset, `beam_in_ready`, `res_out_valid`, `desc_ready` and `rep_ready`
  are low.
* The AXI slave is told first. The synchronized core reset reaches the slave through one
  `axi_clk` register, and the register file and the rest of the core stay out of reset for a
  further 4 `clk` cycles. The slave drops AWREADY, WREADY and ARREADY and ends a transfer
  that it had already accepted with SLVERR. It accepts transfers again on the second
  `axi_clk` edge after the core has left reset.
* The detector and the remodulator must discard every outstanding descriptor and replica
  stream while `rst_n` is low. After reset the remodulator starts with the first replica
  beat of the first new descriptor. A remodulator that misses this rule puts the replica
  streams out of step with the packets until the next core reset (see Replica).

AXI reset alone (`axi_rst_n`):

* Clears the AXI slave. An outstanding register access that had already reached the
  register file completes there, and its response is not sent.
* The core is not affected, and traffic on every other port goes on.

Beam samples and residuals
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - `beam_in_valid`
     - in
     - 6
     - Sample valid, one bit a beam.
   * - `beam_in_ready`
     - out
     - 6
     - Sample ready.
   * - `beam_in_data`
     - in
     - 192
     - Beam p in bits 32p+31 to 32p. I in the upper 16 bits and Q in the lower 16, both
       signed.
   * - `res_out_valid`
     - out
     - 6
     - Residual valid.
   * - `res_out_ready`
     - in
     - 6
     - Residual ready.
   * - `res_out_data`
     - out
     - 192
     - Residual samples, in the same format.

The nominal rate is one sample every 8 cycles a beam. A beam accepts at most one sample every
4 cycles, so that a beam that was held back can catch up, and `beam_in_ready` is then high for
one cycle in four at most. Its residual output sends at most one sample every 4 cycles.
`res_out_valid` stays high until the sample is taken, as the valid/ready rule requires.

Sample n of a beam (counted from the end of the core reset, modulo 65,536) is written into
the window when the fourth sample of its word arrives. Writing word k evicts word k - 1,024,
whose four samples are then sent as residuals, in order. Residual m therefore is sample m
after every cancellation that reached it. Before 1,024 words have been written, nothing is
evicted.

`beam_in_ready` is low while the residual buffer holds a whole word that has not been sent,
so a stalled residual output stalls the input of the same beam. It also holds the beam while
the next word's write would evict the first word of a packet whose cancel pass has not finished
in this beam (eviction hold). Ingest may take the samples of that word, but the word's write
waits until the cancel pass has finished. The other beams are not affected.

Descriptors
-----------

`desc_valid`, `desc_ready` and `desc_data[63:0]`.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 5:0
     - mask
     - Beams that carry the packet.
   * - 21:6
     - offset
     - Sample index of the first sample, modulo 65,536.
   * - 33:22
     - length
     - L, in samples: 64 to 2,048 in steps of 8.
   * - 49:34
     - doppler
     - Coarse Doppler step, signed, in units of 2^-24 turns a sample.
   * - 57:50
     - tag
     - Returned in LAST_TAG.
   * - 63:58
     - reserved
     - Ignored.

The queue holds 24 descriptors. `desc_ready` is low while it is full, so a descriptor offered
to a full queue waits on the port and is never lost. A descriptor with an empty mask or a
length out of range is dropped at the head of the queue once no packet is in progress and
CTRL.enable is 1, and until then it counts in the STATUS queue level. It is counted in
CNT_DESC_ERR and takes no replica stream.

Replica
-------

`rep_valid`, `rep_ready`, `rep_last` and `rep_data[63:0]`. A beat holds four samples, sample
j in bits 16j+15 to 16j, with I in the upper byte and Q in the lower byte, both signed. Each
packet has two streams of L/4 beats, one for the estimate pass and one for the cancel pass,
and `rep_last` is high on the last beat of each stream. The remodulator may pause anywhere in
a stream.

The scheduler raises `rep_ready` only for a stream that it expects. With fewer than four lanes
(Plan, 'Lane count') it also paces the stream, and `rep_ready` can fall for a cycle without a
transfer:

* With two lanes, `rep_ready` is low in the cycle after a beat was accepted.
* With three lanes, it is low in the cycle after three beats were accepted in consecutive
  cycles.
* In the estimate stream of a packet that starts, if a beat was accepted in the previous
  cycle, it is low before beat L/8 (the first of the second half), or before beat L/8 + 1 when
  offset mod 4 is not 0, counting the stream's beats from 0.

The streams of a dropped packet are taken at the lane pacing alone.

A stream of the wrong length is a replica error: the packet is counted in CNT_REP_ERR, and
LAST_TAG gives outcome 3.

* A `rep_last` on a beat before the stream's L/4-th ends the stream early.
* Without `rep_last` on the L/4-th beat, the scheduler accepts and discards beats up to and
  including the next `rep_last`, and counts them. A count equal to the length of the stream
  that was due next means a lost flag, and the discarded beats were that stream. Any other
  count means extra beats.

After an estimate stream, the stream due next is the same packet's cancel stream, of L/4
beats. After a cancel stream, it is the estimate stream of the next well-formed descriptor, of
L'/4 beats. A malformed descriptor takes no stream and is passed over, so the count is kept
until a well-formed descriptor reaches the head of the queue and is compared with it then.
Every stream that the scheduler takes is counted: the two of a packet that starts, the two of
a packet dropped as stale or timed out, and the one of a packet dropped for a lost flag.

What each error costs:

* An error in the estimate stream of a packet that starts drops the packet in every beam, and
  the packet loads neither FINE_STEP nor BEAM_PARAM. Its cancel pass still runs, with
  amplitude 0, which writes every word back unchanged and releases the eviction hold. After an
  early `rep_last` or extra beats, the cancel pass runs on the next stream, which is discarded
  up to its `rep_last` as the packet's cancel stream. After a lost flag it runs on zero beats
  that follow the discarded ones (a further L/4 cycles at four lanes), and the masked beams
  stay held until it ends.
* An error in the cancel stream of a packet that starts is found only at its end. A short
  stream is filled with zero beats, so every sample of the beats received is cancelled in
  every masked beam, also in a word that the last beat received shares with the first missing
  one, and the rest of the packet is written back unchanged. Extra beats cost nothing more.
* A packet dropped as stale or timed out has both of its streams accepted and discarded, and
  a wrong length in them adds no count of its own. The packet is counted in CNT_STALE or
  CNT_TIMEOUT alone, and LAST_TAG gives outcome 1 or 2 for it. A lost flag in its estimate
  stream ends the drop with the beats of its cancel stream. After an early `rep_last` or extra
  beats in its estimate stream, the next stream is discarded as its cancel stream.
* A lost flag in a cancel stream, of any packet, also costs the next packet that takes
  streams, whose estimate stream was discarded. When its descriptor reaches the head of the
  queue, it is dropped without a window check as soon as no packet is in progress and
  CTRL.enable is 1, counted in CNT_REP_ERR with outcome 3 and its own tag, and only its cancel
  stream is accepted and discarded. A malformed descriptor ahead of it is dropped first, as
  usual.

One lost flag thus costs at most the packet whose stream lost it and the next packet that
takes streams, and later packets take their own streams. Extra beats whose count happens to be
the one of a lost flag are taken for a lost flag, and the streams then stay out of step with
the packets until a core reset.

Beats that a remodulator sends after a core reset, against the reset rule (see Clocks and
resets), wait on the port until the first packet starts, which takes them as its estimate
stream. If they end early, that packet is dropped and takes its own estimate stream as its
cancel stream, and every later packet then takes the stream that the previous one left over.
Recovery is by core reset, which the remodulator must obey.

Scheduling
----------

Let C be a beam's count of committed words (`win_count`), w0 = offset >> 2 the packet's first
word and w1 = (offset + L - 1) >> 2 its last, all modulo 16,384. Differences are taken modulo
16,384 and read as signed 14-bit numbers.

* Committed: w1 - C < 0. Early: w1 - C >= 0, and the scheduler waits.
* Evicted, or too close to eviction: C - w0 > 1,024 - M, where M = (2L/lanes + 64) / 16 + 2
  words, rounded up, is what the beam can ingest at its highest rate while the packet is
  processed, plus 2 words for the pipeline between the pointer and the scheduler. With four
  lanes M = (L/2 + 64) / 16 + 2.
* The head packet starts once every masked beam is committed and none is too close to
  eviction. If one is too close, the packet is dropped and counted in CNT_STALE. If a
  masked beam has not committed the packet within WAIT_LIMIT cycles of the descriptor
  reaching the head of the queue, the packet is dropped and counted in CNT_TIMEOUT. The wait
  counts the cycles in which CTRL.enable is 1 from the descriptor reaching the head, also
  while another packet is in progress. It is compared with WAIT_LIMIT as the register stands,
  so a write takes effect on a packet that waits. The drop is made once no packet is in
  progress.
* A packet is processed in every masked beam or in none.
* From the pass command of the estimate pass until its cancel pass has been written back,
  each masked beam holds its ingest before evicting the packet's first word. A remodulator
  that pauses between the streams can therefore stall the masked beams' inputs, but never
  corrupt a packet or a newer sample.

Pass timing at the top input register, when the remodulator does not pause:

.. list-table::
   :header-rows: 1

   * - Interval
     - 4 lanes
     - 2 or 3 lanes
   * - Estimate stream, first beat to last beat inclusive
     - L/4 cycles at most, plus 1 when offset mod 4 is not 0
     - ceil(L/lanes) cycles at most, plus 1 when offset mod 4 is not 0
   * - Last estimate beat to first cancel beat
     - 54 cycles at most
     - 58 cycles at most
   * - Last cancel beat to the next packet's first estimate beat
     - 4 cycles at least, plus 1 when the cancelled packet's offset mod 4 is not 0
     - 4 cycles at least, plus 2 when the cancelled packet's offset mod 4 is not 0

The extra cycles after a misaligned packet are there because its extra word is written back
last. The intervals apply to packets that start. The streams of a dropped packet follow a
cancel pass with no minimum gap.

Registers
---------

AXI4-Lite, 32-bit data, 12-bit byte address, one outstanding transfer. AW and W are accepted
only together, in one cycle with AWVALID and WVALID both high, so that a core reset never
finds a write with its address accepted and its data not. Unmapped addresses read 0 and
ignore writes, with OKAY. A read and a write offered together are served read first, whether
or not they are accepted in the same `axi_clk` cycle, so a read of the register being written
returns the old value.

Every register is a 32-bit word, so address bits 1:0 are not decoded, and `axi_awprot` and
`axi_arprot` do not change an access. `axi_wstrb` bit n enables the write of byte n. No
writable field lies above bit 19, so write data bits 31:20 and strobe bit 3 write nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - RW
     - 0
     - Bit 0 enables the scheduler. While it is 0 no descriptor leaves the queue, a malformed
       one included.
   * - 0x004
     - WAIT_LIMIT
     - RW
     - 0x10000
     - Bits 19:0, the commit wait limit in cycles.
   * - 0x008
     - STATUS
     - RO
     - 0
     - Bits 4:0 queue level, bit 8 packet in progress, bits 21:16 beams whose window has
       filled.
   * - 0x010
     - CNT_DONE
     - RC
     - 0
     - Packets cancelled. A packet whose cancel stream had the wrong length is not counted.
   * - 0x014
     - CNT_STALE
     - RC
     - 0
     - Packets dropped as evicted or too close to eviction.
   * - 0x018
     - CNT_TIMEOUT
     - RC
     - 0
     - Packets dropped at the wait limit.
   * - 0x01C
     - CNT_DESC_ERR
     - RC
     - 0
     - Descriptors with an empty mask or a bad length.
   * - 0x020
     - CNT_REP_ERR
     - RC
     - 0
     - Replica streams of the wrong length.
   * - 0x024
     - CNT_SAT
     - RC
     - 0
     - Cycles in which some beam saturated a cancelled sample.
   * - 0x028
     - LAST_TAG
     - RO
     - 0
     - Bits 7:0 tag of the last packet finished or dropped, bits 9:8 its outcome (0 done,
       1 stale, 2 timeout, 3 replica error). A descriptor error leaves it unchanged.
   * - 0x02C
     - FINE_STEP
     - RO
     - 0
     - Bits 23:0, the last fine Doppler step, signed. Bits 31:24 read 0.
   * - 0x030
     - BEAM_DISABLE
     - RW
     - 0
     - Bits 5:0, bit p takes beam p out of cancellation (see Beam disable). Bits 31:6 read 0.
       Release 1.2; in release 1.1 the address is unmapped.
   * - 0x040 + 4p
     - BEAM_PARAM
     - RO
     - 0
     - For beam p (0 to 5): amplitude in bits 31:16 and phase in bits 15:0 of its last cancel
       pass.
   * - 0x0FC
     - ID
     - RO
     - 0x51C00001
     - Block identifier.

The counters are 32 bits and wrap. RC means that any write to the counter clears it, whatever
its data and strobes, a write with every strobe bit clear included.
When a clear and an increment meet in one cycle, the counter becomes 1, so no event is lost.

At the ports the clear is timed from the `clk` edge on which the write is accepted (an
`axi_clk` edge). With the scheduler enabled and the descriptor queue empty, the clear of
CNT_DESC_ERR behaves as follows for a malformed descriptor.

.. list-table::
   :header-rows: 1

   * - Descriptor accepted
     - After the clear, CNT_DESC_ERR
   * - 4 or more `clk` cycles before the write
     - does not count it
   * - 3 cycles before the write, or later
     - counts it

No such delay is specified for the other counters, whose events the ports do not show to the
cycle.

Beam disable
~~~~~~~~~~~~

BEAM_DISABLE takes beams out of cancellation without any change at the descriptor and replica
ports, for instance while a beam's receive chain is recalibrated or has failed. The core reset
clears it, and only a write with strobe bit 0 set writes it. With every bit 0 the block behaves
as release 1.1 on every port, cycle for cycle.

A packet's beams are the beams of its descriptor's mask whose BEAM_DISABLE bit is 0. The
scheduler reads the register while the packet waits at the head of the queue, and fixes the set
on the edge that starts the packet (S), the edge on which its estimate pass command is
registered. From then on the packet keeps that set through both passes and its estimate,
whatever is written. After a time with no pass, S is the edge before `rep_ready` rises for the
packet's estimate stream.

A write changes the register on the third `clk` edge after the write is accepted on the AXI
port (X), before its response, as for the counter clears above. The scheduler's checks of the
head read the register two cycles ahead of its decisions, so a write with strobe bit 0 set,
made while some bit of BEAM_DISABLE is set, holds back any start on the fourth and fifth edges
after X. No other write holds anything: one made while every bit is 0 keeps the timing of
release 1.1, and one with strobe bit 0 clear writes nothing.

.. list-table::
   :header-rows: 1

   * - Edge of the decision on the head, counted from X
     - Set of beams used
   * - up to the third
     - the old one
   * - the fourth or fifth
     - the old one for a drop (stale or timeout). No packet starts on these edges after a write
       made while some bit was set.
   * - the sixth and later
     - the new one

A packet in progress keeps its set, and the new set applies from the next packet on. Setting a
bit also releases a packet at the head that waits for that beam's window, and it keeps the
beam's staleness from dropping the packet.

A beam that is disabled for a packet is left out of it entirely.

* Its window is not checked, so it can be early, evicted or never committed without delaying
  or dropping the packet.
* It gets no pass command, so the packet never changes its window, its residuals are its input
  samples as far as this packet is concerned, and its ingest is never held for it.
* Its half-window sums do not enter the joint estimate. FINE_STEP and the enabled beams' phases
  and amplitudes are those of the same packet with only the enabled beams in its mask, bit for
  bit as the reference model gives them.
* Its BEAM_PARAM is not loaded and keeps its last value.
* It adds nothing to CNT_SAT, CNT_STALE or CNT_TIMEOUT for this packet. STATUS bits 21:16 still
  show whether its window has filled, because ingest goes on.

The enabled beams are processed as in Scheduling, with the same pass timing and throughput, and
the packet takes both of its replica streams whatever BEAM_DISABLE holds. Replica errors are
handled as in Replica, for a packet with disabled beams as for any other.

A packet whose masked beams are all disabled is still a packet, because the empty-mask check
reads the mask as sent. It is not counted in CNT_DESC_ERR. It has no window to wait for, so it
starts as soon as it is at the head, the scheduler is enabled and no packet is in progress. It
takes its estimate and its cancel stream with the pass timing of Scheduling, changes no window
and loads no BEAM_PARAM. With both streams of L/4 beats it is counted in CNT_DONE, and LAST_TAG
shows its tag with outcome 0 (done). FINE_STEP is loaded with the estimator's result for no
beam, which carries no Doppler information. It depends on L only, as the reference model gives
it (0x002381 for L = 1,024). The next packet then takes its own streams. A descriptor whose
mask as sent is empty is still a descriptor error and takes no stream.

The core reset clears BEAM_DISABLE and CTRL. Software that must keep a beam out from the start
writes BEAM_DISABLE before it sets CTRL.enable, because no packet starts before that.

A disabled beam still ingests its samples. If its samples stop, for instance because its
channelizer has failed, its count of committed words falls behind the other beams, and the
descriptors' offsets no longer name its samples. Such a beam must stay disabled until a core
reset restarts every beam's count.

Test
----

`scan_in[51:0]` and `scan_out[51:0]`. Chains 0 to 3 are the top's, and chain c of partition
p is chain 4 + 8p + c. The chains are stitched after placement. In the RTL the top's scan
outputs are tied low and the partitions' scan ports are passed through.

Beam partition
--------------

Every port but `clk`, `scan_en`, `test_mode` and the scan ports is registered at the
partition boundary, in both directions. The one exception to a plain input register is
`res_out_ready`, which drives only the load enables of the residual output registers, so that a
held residual is sent exactly once. No path crosses the partition combinationally.

`rst_n` is the top's synchronized core reset and is synchronous. The partition also holds it
inactive while `test_mode` is 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - `clk`, `rst_n`, `test_mode`, `scan_en`
     - in
     - 1
     - As at the top.
   * - `scan_in`, `scan_out`
     - in, out
     - 8
     - Chains 0 to 7.
   * - `beam_in_valid`, `beam_in_ready`, `beam_in_data`
     - in, out, in
     - 1, 1, 32
     - North edge, one beam's slice of the top ports.
   * - `res_out_valid`, `res_out_ready`, `res_out_data`
     - out, in, out
     - 1, 1, 32
     - North edge.
   * - `rep_valid`, `rep_data`
     - in
     - 1, 64
     - Replica beats, four samples in the top's format.
   * - `cmd_valid`
     - in
     - 1
     - One-cycle pulse that starts a pass in this beam.
   * - `cmd_pass`
     - in
     - 1
     - 0 for the estimate pass, 1 for the cancel pass.
   * - `cmd_offset`
     - in
     - 16
     - Packet offset.
   * - `cmd_length`
     - in
     - 12
     - L.
   * - `cmd_step`
     - in
     - 24
     - Phase step a sample, signed, 2^-24 turns.
   * - `cmd_phase`
     - in
     - 16
     - Phase at the packet's first sample, 2^-16 turns.
   * - `cmd_amplitude`
     - in
     - 16
     - Unsigned amplitude code.
   * - `corr_valid`, `corr_data`
     - out
     - 1, 64
     - Correlation sums of an estimate pass, on two consecutive cycles: S1 then S2. I in
       bits 63:32 and Q in bits 31:0.
   * - `win_count`
     - out
     - 14
     - Committed words, modulo 16,384.
   * - `win_full`
     - out
     - 1
     - 1 once 1,024 words have been written since reset.
   * - `stat_busy`
     - out
     - 1
     - A pass is in progress or its write-backs are pending.
   * - `stat_hold`
     - out
     - 1
     - Ingest is held by the eviction hold.
   * - `stat_saturated`
     - out
     - 1
     - One-cycle pulse when a cancelled sample saturated.

`cmd_offset`, `cmd_length` and `cmd_step` reach all six partitions on one shared bus, and
`cmd_valid`, `cmd_phase` and `cmd_amplitude` on each partition's own wires. Only the masked
beams get `cmd_valid`. The command is at the partition pins at least 2 cycles before the
pass's first beat and is held until the pass's last beat. `rep_valid` reaches every partition
on the same cycle. A pass has exactly L/4 beats, with gaps allowed, and with fewer than four
lanes the beats keep the pacing of Replica.

Timing inside the partition, counted from the top input register of a beat (edge 0):

* Edge 3, partition input register. Edge 4, lane input register. Lane j always takes replica
  sample 4t + j of beat t, unrotated. This is the same edge in all six partitions.
* The window read for a beat is issued at a fixed edge R after edge 4, the same for both
  passes. R is one edge later with fewer than four lanes, because a beat then leaves the
  lanes in two cycles. In the cancel pass the word is written back at R + 3, and never on an
  edge where its bank is read.
* A word that straddles two beats is read when the later beat's terms reach its bank. When
  offset mod 4 is not 0, the pass has one word more than it has beats, and that word is read
  on the edge after the last beat's word, or two edges after with fewer than four lanes.
* The correlation sums appear on `corr_valid` within 16 cycles of the last estimate beat at
  the partition pins, or 17 when offset mod 4 is not 0, because the extra word is read one
  edge later. With fewer than four lanes they are 18 and 20.
* Ingest uses the bank slots that the pass leaves free and never waits for a pass, except
  for the eviction hold.

Numeric formats
---------------

The phase accumulator has 24 bits (one turn is 2^24). For sample m of the packet (m from 0 to
L - 1) the rotation angle is phase * 2^8 + step * m, and the top 16 bits of it drive the
CORDIC.

* Estimate pass: phase is 0 and step is the coarse Doppler. The rotated replica is
  r'[m] = rotate(r[m] * 2^6, angle), in 16-bit I and Q, so it carries the CORDIC gain
  G = 1.6468.
* Correlation: p[m] = x[m] * conj(r'[m]), exact. S1 sums m from 0 to L/2 - 1 and S2 from L/2
  to L - 1, each exactly, and each is sent as its sum shifted right arithmetically by 12 bits
  in 32-bit I and Q.
* Cancel pass: phase and step come from the estimator. The term is
  (r'[m] * amplitude + 2^13) >> 14, and the residual is x[m] - term, saturated to 16 bits.
  Positions outside the packet are written back unchanged. The term reaches the subtraction
  saturated to 17 bits, which leaves every residual as given. Only CNT_SAT can differ: a
  sample of 32,767 against a term above 65,535 gives -32,768 and is not counted.
* Estimator: the fine step is the angle of the sum over the mask of S2 * conj(S1), divided by
  L/2. Each beam's phase is the angle of S1 + S2, moved back by the fine step times
  (L - 1)/2, because the estimate pass had already removed the coarse ramp. The cancel step
  is the coarse step plus the fine step. Each amplitude code is the magnitude of S1 + S2
  times 2^26 / (G^2 * 2^12 * E), where E is the replica energy (the sum of I^2 + Q^2 over the packet's replica samples), with the CORDIC
  gains of the estimate rotation, the vectoring and the cancel rotation folded into one
  constant 1/G^3, and corrected for the loss that the uncorrected Doppler caused in the sum.

Cancellation depth
------------------

A clean packet is cancelled by at least 50 dB, counted as the packet's energy in the window
over the energy left in its samples after the cancel pass. This holds for a replica of
constant envelope at a magnitude near the 8-bit full scale (120 in the reference model's
study), a residual Doppler after the coarse step within half a bin (at most 1/(2L) turns a
sample), any phase, and a packet gain over the replica from 4 to 160, which keeps the window
samples within 16 bits. Below a gain of 4, with a replica at that level, the rounding of the
window samples to 16 bits sets the floor. A weaker replica gives less depth.
The reference model's study gives 53.8 dB as its worst case over 4,860 such packets.

A replica whose envelope varies loses depth once there is residual Doppler, because the
estimator takes the replica's energy as spread evenly over the packet. The study gives, for a
filtered QPSK replica:

.. list-table::
   :header-rows: 1

   * - Residual Doppler
     - L = 64
     - L = 1,024
     - L = 2,048
   * - 0
     - 56 dB
     - 64 dB
     - 63 dB
   * - 0.1/L
     - 28 dB
     - 38 dB
     - 40 dB
   * - 0.25/L
     - 16 dB
     - 32 dB
     - 32 dB

No depth is specified for such replicas.
