B10: the bench cases of BEAM_DISABLE
====================================

The patched bench (``eco/tb.patch``) was written from Interface, 'Registers' and 'Beam disable',
against the patched RTL as a black box. Its cases stand in the ``registers`` run, which now
runs ``beam_disable`` after it (``+test=registers +seed=7 +also=beam_disable``), in ``exact``
and in ``workload``, so the run list keeps its 12 entries. The released ``registers`` case
listed 0x030 among the unmapped addresses and wrote 0xFFFFFFFF there, which with release 1.2
disables every beam. The patched case reads and writes BEAM_DISABLE there instead and leaves it
0. That is the only released check that changed.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Checks
   * - Register
     - ``registers``
     - reset value, read-back with all 16 strobe patterns, bits 31:6 reading 0, byte addresses
       0x031 to 0x033 aliasing to the word, 0x034, 0x070 and 0x830 not; a read and a write of
       0x030 accepted together (2 of 14 trials met on one AXI edge) returning the old value;
       CTRL, WAIT_LIMIT, CNT_DONE, LAST_TAG, ID and the near words read after BEAM_DISABLE
       returning their own values
   * - One beam disabled
     - ``exact``, ``beam_disable``
     - the seven packets of ``tests/cases/exact_disable.hex`` with their disable bits: residuals
       bit for bit, the disabled beams' samples unchanged, FINE_STEP and the enabled beams'
       BEAM_PARAM as the model gives them from the enabled beams alone, the disabled beams'
       BEAM_PARAM kept
   * - Every masked beam disabled
     - ``beam_disable``
     - not a descriptor error, counted in CNT_DONE with outcome 0, no window changed, FINE_STEP
       as Interface gives it, and the next packet taking its own streams; with a short estimate
       stream, a missing ``rep_last`` and a short cancel stream, each counted in CNT_REP_ERR
       with outcome 3 and followed by a clean packet cancelled to the 50 dB depth
   * - Writes near a start
     - ``beam_disable``
     - a 64-sample packet of beams 1 and 2 that waits for beam 1's last sample, with beam 2
       disabled and stopped, WAIT_LIMIT 100, and a write that clears beam 2's bit moved over 12
       cycles: a start up to the third edge after the write runs without beam 2 at the
       reference timing, any later one times out, and BEAM_PARAM 2 never changes (5, 2 and 5
       trials met the three ranges). The same sweep with 0 written over 0 must not move any
       start
   * - Disabled beams' windows
     - ``beam_disable``
     - a disabled beam that is stale or never committed neither delays nor drops the packet,
       and adds nothing to CNT_STALE or CNT_TIMEOUT
   * - Writes of 0 in the workload
     - ``workload``
     - about 225 writes of 0 while packets 2 to 7 pass, with each packet's gap after the
       previous cancel beat equal to the others of the same pair of alignments (the cancelled
       packet's offset mod 4 and the next one's)

Every case passed on the patched RTL. Each of six planted faults (``eco/faults/``) fails its
run in ``make eco-bench-faults``, on a bench built without the compiler's optimisation:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - ``settling_zero``, the start hold removed
     - ``registers``, ``beam_disable``
     - ``start without the write 4 edges after it: LAST_TAG outcome 0, expected 2``
   * - ``hold_always``, a write of 0 also holds
     - ``registers``, ``beam_disable``
     - ``started 10 edges after its last sample, 9 with no write``
   * - ``write_on_read``, any access writes the register
     - ``registers``
     - ``read 00000015, not the old value 00000014``
   * - ``decode_low_bits``, address bits 7:2 only
     - ``registers``
     - ``unmapped 830 with BEAM_DISABLE 2A (830) reads 0000002a, expected 00000000``
   * - ``empty_check_cleared``, the empty-mask check on the cleared mask
     - ``registers``, ``beam_disable``
     - ``tag 117 with every masked beam disabled: LAST_TAG outcome -1, expected 0``
   * - ``param_for_disabled``, BEAM_PARAM loaded for a disabled beam
     - ``exact``
     - ``BEAM_PARAM 2 (048) reads ffff9b86, expected 36a5ae3a``

The workload check first grouped the gaps by the cancelled packet's alignment alone. The
gate-level runs of the release run S14, which reseed the bench's random stimulus, then failed
it on the synthesized netlist from starts 2 and 3::

   BENCH FAIL cycle 20745: tag 61: first estimate beat 5 cycles after the last cancel beat, 4 for other packets, with 226 writes of 0 to BEAM_DISABLE

The scheduler adds the cycle after an aligned packet too when the next packet is misaligned,
which Interface's least gap allows, and the reseeded offsets met that pair. The check now
compares each gap with the others of the same pair of alignments (commit 9dea135), and six
workload runs of the RTL with reseeded stimulus pass, one of them with gaps of 4 and 5 after
aligned packets. The gate-level runs on the fixed bench are run S15.

What the cases leave open:

* The writes of 0 in ``workload`` did not catch ``hold_always``, because they do not land on the
  edges that matter with certainty. The sweep in ``beam_disable`` catches it.
* Under ``settling_zero`` the ``beam_disable`` run stops at its 25-failure limit before it
  reaches the case of a beam that joins unchecked. That case's own message was seen only with
  the limit raised in a scratch copy.
* The sweep met the fourth and fifth edges after a write on one parity only, because the AXI
  and ingest cycles hold the write and the sample to fixed phases.
* Interface gives no delay from a descriptor or a beam's last sample to the start, so the sweep
  measures it in the same context (9 edges after the sample) and holds the trials to it. A
  drop's edge cannot be seen at the ports, so the old set of a drop on the fourth or fifth edge
  is not checked.
* The patched bench takes about 11 more CPU seconds than the released one on the loaded
  machine where it was measured, most of it in ``beam_disable`` and the third exact case.
