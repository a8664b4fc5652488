#!/usr/bin/env python3
"""Writes the cases of the exact testbench run: inputs, packets and the bit-exact residuals."""
import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import datapath_faults
import sic_model as model
import sic_run

BEAMS = 6
NOISE = 32                                  # background inside packets, each of I and Q
TAG_BASE = 0xA0

# CASE LAYOUT
# One array of 32-bit words. The header holds the samples a beam, the packet
# count and the expected CNT_SAT. A packet record holds the descriptor (low word
# first), the address of its replica beats, the sample count after which it is
# sent, the expected FINE_STEP and BEAM_PARAM 0 to 5 once it is done, and in
# the beam disable case the BEAM_DISABLE bits that it is sent with and, with
# bit 31 set, the bits written while it is in progress.
HEADER_BASE = 0x00000
RECORD_BASE = 0x00010
RECORD_WORDS = 16
REPLICA_BASE = 0x00100
INPUT_BASE = 0x01000
EXPECTED_BASE = 0x10000
BEAM_STRIDE = 0x2000

# PACKETS
# Offsets cover every residue mod 4, and packets 3 and 4 share a word. Weak
# replicas and small gains keep the sums of packets 1, 3, 5 and 6 below 2^16,
# so that their low bits reach the estimate, and each beam has one of them with
# large samples. The replica of packet 5 is only a few steps high, which makes
# the low product bits count most. The gains are graded so that the sums'
# normalization shifts spread over most of their range, and a gain of 0 in a
# masked beam leaves only the background. The spikes of packets 2 and 4
# saturate every bank, word position, I and Q of every beam. Lengths that are
# not powers of two give the fine step's division a full reciprocal.
PACKETS = [
    dict(offset=40, length=256, mask=0x3F, coarse=9000, residual=0.2, replica="envelope",
         gains=(4, 12, 40, 90, 160, 25), spikes=()),
    dict(offset=397, length=72, mask=0x04, coarse=-3000, residual=-0.3, replica="uniform", limit=12,
         gains=(0, 0, 100, 30, 0, 0), spikes=()),
    dict(offset=530, length=128, mask=0x3F, coarse=30000, residual=0.1, replica="filtered",
         gains=(160, 100, 130, 110, 150, 120), spikes=(0, 1)),
    dict(offset=811, length=96, mask=0x3B, coarse=-20000, residual=0.45, replica="uniform", limit=56,
         gains=(16, 8, 30, 1, 0, 0), spikes=()),
    dict(offset=907, length=200, mask=0x3F, coarse=-32768, residual=-0.4, replica="uniform", limit=128,
         gains=(60, 140, 160, 100, 80, 120), spikes=(2, 3)),
    dict(offset=1180, length=64, mask=0x3F, coarse=0, residual=0.0, replica="uniform", limit=4,
         gains=(8, 0, 120, 400, 1000, 240), spikes=()),
    dict(offset=1301, length=120, mask=0x1D, coarse=4321, residual=-0.15, replica="uniform", limit=20,
         gains=(40, 5, 0, 3, 70, 0), spikes=()),
]

# DATAPATH PACKETS
# The second case aims at the multiplier and reduction trees, whose faults
# in low bits show only where a product or a sum lies next to a rounding
# step. Packet 0 is long and strong, with the first half's sum on the in-phase
# axis and the second's on the quadrature axis, so that the sums reach the top
# bits of the lane reduction. Packets 1 and 2 have small sums whose discarded
# 12 bits are tuned to all ones in one half and to zero in the other, so that
# any change in a low bit moves a sent sum and, with sums this small, the
# estimate. Packets 3 to 9 each serve one beam, at a gain that makes the first
# Booth digit of its amplitude code negative, and their replica samples are
# chosen so that the cancel terms lie next to a rounding step of the product.
DATAPATH_PACKETS = [
    dict(offset=40, length=1024, mask=0x3F, coarse=0, residual=0.5, replica="corner",
         gains=(120, 110, 125, 115, 105, 118), phases=(-0.125,) * 6, spikes=()),
    dict(offset=1101, length=128, mask=0x3F, coarse=1500, residual=0.1, replica="uniform", limit=12,
         gains=(3, 2, 4, 1, 5, 2), spikes=(), tune=((4095, 4095), (0, 0))),
    dict(offset=1262, length=128, mask=0x3F, coarse=-2500, residual=-0.2, replica="uniform", limit=12,
         gains=(2, 4, 1, 3, 2, 5), spikes=(), tune=((0, 0), (4095, 4095))),
    dict(offset=1420, length=256, mask=0x01, coarse=700, residual=0.05, replica="uniform", limit=128,
         gains=(90, 0, 0, 0, 0, 0), spikes=(), probe=True, negative_digit=True),
    dict(offset=1701, length=256, mask=0x02, coarse=-900, residual=0.0, replica="uniform", limit=128,
         gains=(0, 70, 0, 0, 0, 0), spikes=(), probe=True, negative_digit=True),
    dict(offset=1982, length=256, mask=0x04, coarse=2000, residual=-0.05, replica="uniform", limit=128,
         gains=(0, 0, 130, 0, 0, 0), spikes=(), probe=True, negative_digit=True),
    dict(offset=2263, length=256, mask=0x08, coarse=-50, residual=0.1, replica="uniform", limit=128,
         gains=(0, 0, 0, 45, 0, 0), spikes=(), probe=True, negative_digit=True),
    dict(offset=2540, length=256, mask=0x10, coarse=3000, residual=0.0, replica="uniform", limit=128,
         gains=(0, 0, 0, 0, 150, 0), spikes=(), probe=True, negative_digit=True),
    dict(offset=2817, length=256, mask=0x20, coarse=-4000, residual=-0.1, replica="uniform", limit=128,
         gains=(0, 0, 0, 0, 0, 60), spikes=(), probe=True, negative_digit=True),
    dict(offset=3098, length=256, mask=0x01, coarse=1200, residual=0.2, replica="uniform", limit=128,
         gains=(25, 0, 0, 0, 0, 0), spikes=(), probe=True, negative_digit=True),
]

# BEAM DISABLE PACKETS
# The third case gives each packet the BEAM_DISABLE bits that the bench writes
# before its descriptor. Packet 0 loads every BEAM_PARAM, so that the disabled
# beams of the later packets have a value to keep. In packet 1 the disabled
# beam is by far the strongest, so its sums would move the block exponent and
# the Doppler estimate if they entered them, and the bench writes other bits
# while it is in progress, which must change nothing in it. Packet 2 disables
# only beams outside its mask. Every masked beam of packet 3 is disabled, and
# packet 4, right after it, must take its own streams. Packet 5 keeps one beam
# of six, and in packet 6 both beams carry rail spikes, which saturate only in
# the enabled one.
DISABLE_PACKETS = [
    dict(offset=40, length=128, mask=0x3F, disabled=0x00, coarse=6000, residual=0.2, replica="envelope",
         gains=(30, 60, 90, 120, 150, 45), spikes=()),
    dict(offset=205, length=192, mask=0x3F, disabled=0x04, written=0x19, coarse=-7000, residual=0.35,
         replica="uniform", limit=40, gains=(6, 10, 160, 4, 12, 8), spikes=()),
    dict(offset=430, length=128, mask=0x19, disabled=0x26, coarse=2500, residual=-0.25, replica="filtered",
         gains=(70, 140, 120, 50, 90, 100), spikes=()),
    dict(offset=579, length=256, mask=0x2A, disabled=0x3F, coarse=-12000, residual=0.1, replica="envelope",
         gains=(0, 150, 0, 100, 0, 160), spikes=()),
    dict(offset=850, length=64, mask=0x2A, disabled=0x01, coarse=-12000, residual=0.0, replica="uniform",
         limit=100, gains=(0, 40, 0, 80, 0, 120), spikes=()),
    dict(offset=923, length=200, mask=0x3F, disabled=0x3E, coarse=15000, residual=-0.3, replica="uniform",
         limit=64, gains=(50, 160, 160, 160, 160, 160), spikes=()),
    dict(offset=1134, length=96, mask=0x24, disabled=0x20, coarse=-25000, residual=0.4, replica="filtered",
         gains=(0, 0, 110, 0, 0, 150), spikes=(1, 2)),
]

# WIDE TERM PACKET
# The fourth case puts a full-scale QPSK replica into every beam at a gain near
# 190, so that window samples lie at the rails and some cancel terms need 17
# bits. A term clipped to 16 bits before the subtraction then gives another
# residual. Each beam has its own phase, so that the wide terms fall on I in
# some beams and on Q in others, of either sign.
TERM_PACKETS = [
    dict(offset=40, length=64, mask=0x3F, coarse=0, residual=0.0, replica="corner",
         gains=(192, 190, 190, 190, 190, 190), phases=(0.075, 0.3375, 0.5875, 0.1625, 0.4125, 0.6625), spikes=()),
]
CASES = dict(main=(PACKETS, 21, "exact_case.hex"), datapath=(DATAPATH_PACKETS, 22, "exact_datapath.hex"),
             disable=(DISABLE_PACKETS, 23, "exact_disable.hex"), term=(TERM_PACKETS, 24, "exact_term.hex"))
PROBE_BAND = 16                             # product distance to a rounding step that a probe sample may have
PROBE_TRIES = 6                             # replacements tried for each replica sample
TUNE_RANGE = 24                             # change of a window sample's I and Q while tuning a sum
SPIKE_LEVEL = 2500                          # least packet I and Q at a spike


# REPLICAS AND SIGNALS
def make_replica(rng, kind, length, limit):
    if kind == "corner":
        return (rng.choice((-127, 127), size=length).astype(np.int64),
                rng.choice((-127, 127), size=length).astype(np.int64))
    if kind == "envelope":
        return sic_run.make_replica(rng, length)
    if kind == "filtered":
        return sic_run.make_filtered_replica(rng, length)
    return (rng.integers(-limit, limit, size=length).astype(np.int64),
            rng.integers(-limit, limit, size=length).astype(np.int64))


def place_spikes(samples_i, samples_q, clean_i, clean_q, offset, positions):
    """Rail values where the packet is strong, so that the cancelled sample saturates.

    One sample in each bank at each of the given word positions goes to the
    rails opposite to the packet's I and Q. Where no sample is strong in both,
    I and Q are spiked in two samples. Samples near the middle of the packet
    are taken first, because the estimated phase is best there.
    """
    length = len(clean_i)
    for bank in range(4):
        for position in positions:
            places = sorted((index for index in range(length)
                             if ((offset + index) >> 2) % 4 == bank and (offset + index) % 4 == position),
                            key=lambda index: abs(2 * index - length))
            both = [index for index in places if min(abs(clean_i[index]), abs(clean_q[index])) > SPIKE_LEVEL]
            if both:
                spiked = [(both[0], clean_i, samples_i), (both[0], clean_q, samples_q)]
            else:
                spiked = [(max(places, key=lambda index: abs(clean_i[index])), clean_i, samples_i),
                          (max(places, key=lambda index: abs(clean_q[index])), clean_q, samples_q)]
            for index, clean, samples in spiked:
                samples[offset + index] = -32768 if clean[index] > 0 else 32767


# PROBES AND TUNING
def packet_estimate(samples_i, samples_q, packet):
    part = slice(packet["offset"], packet["offset"] + packet["length"])
    windows = [(samples_i[beam, part], samples_q[beam, part]) if (packet["mask"] >> beam) & 1 else None
               for beam in range(BEAMS)]
    result = model.process_packet(windows, packet["replica_i"], packet["replica_q"], packet["mask"],
                                  packet["coarse"], packet.get("disabled", 0))
    return result["amplitudes"], result["phases"], result["cancel_step"]


def rounding_distance(values, amplitude, below):
    """Distance of each product, with its rounding constant, to the rounding step above or below it."""
    low = (np.asarray(values, dtype=np.int64) * amplitude + (1 << 13)) & 0x3FFF
    return 0x4000 - low if below else low + 1


def nudge_gain(samples_i, samples_q, background, packet, place):
    """Raises the gain of a one-beam packet in small steps until the amplitude code's first Booth digit is negative.

    Only then does the negation bit of that digit reach the low columns of the
    multiplier tree, which many of its low-bit faults need.
    """
    beam = packet["mask"].bit_length() - 1
    gains = list(packet["gains"])
    for _ in range(200):
        place(samples_i, samples_q, background, packet)
        if (packet_estimate(samples_i, samples_q, packet)[0][beam] >> 1) & 1:
            return
        gains[beam] *= 1.002
        packet["gains"] = tuple(gains)
    raise SystemExit(f"packet at {packet['offset']}: no gain gives a negative first Booth digit")


def probe_replica(rng, samples_i, samples_q, background, packet, place):
    """Replaces replica samples, one at a time, by ones whose terms lie next to a rounding step.

    The packet has one beam. Samples whose I or Q term alone shows a rare
    low-bit fault of the multiplier tree at this amplitude code are tried
    first. The others put the I or the Q term just below a step and just above
    one in turn, so that a small error of either sign changes the term. A
    replacement changes the packet's own signal in that beam, and it is kept
    only if the estimate stays exactly as it was, so that every earlier choice
    still holds. Returns the number kept.
    """
    beam = packet["mask"].bit_length() - 1
    grid_i, grid_q = [axis.ravel() for axis in np.meshgrid(np.arange(-127, 128), np.arange(-127, 128))]
    place(samples_i, samples_q, background, packet)
    estimate = packet_estimate(samples_i, samples_q, packet)
    amplitude = estimate[0][beam]
    rare = datapath_faults.rare_multiplicands(amplitude)
    angles = model.ramp_angles(estimate[1][beam], model.wrap(estimate[2], 24), packet["length"])
    kept = 0
    for index in rng.permutation(packet["length"]):
        rotated_i, rotated_q = model.cordic_rotate(grid_i, grid_q, np.full(grid_i.shape, angles[index]))
        below = kept % 2 == 0
        distance = np.minimum(rounding_distance(rotated_i, amplitude, below),
                              rounding_distance(rotated_q, amplitude, below))
        candidates = np.flatnonzero(distance <= PROBE_BAND)
        if len(candidates) == 0:
            continue
        wanted = np.flatnonzero(np.isin(rotated_i, rare) | np.isin(rotated_q, rare))
        candidates = rng.permutation(candidates)[:PROBE_TRIES]
        candidates = np.concatenate((rng.permutation(wanted)[:PROBE_TRIES], candidates))
        old = (packet["replica_i"][index], packet["replica_q"][index])
        for choice in candidates[:2 * PROBE_TRIES]:
            packet["replica_i"][index], packet["replica_q"][index] = grid_i[choice], grid_q[choice]
            place(samples_i, samples_q, background, packet)
            if packet_estimate(samples_i, samples_q, packet) == estimate:
                kept += 1
                break
        else:
            packet["replica_i"][index], packet["replica_q"][index] = old
            place(samples_i, samples_q, background, packet)
    return kept


def tune_sums(samples_i, samples_q, packet):
    """Moves three window samples in each half of every masked beam so that the sums' low 12 bits hit targets."""
    offset, length = packet["offset"], packet["length"]
    estimate_i, estimate_q = model.rotate_replica(packet["replica_i"], packet["replica_q"], 0, packet["coarse"])
    steps = np.arange(-TUNE_RANGE, TUNE_RANGE + 1)
    change_i, change_q = [axis.ravel() for axis in np.meshgrid(steps, steps)]
    for beam in range(BEAMS):
        if not (packet["mask"] >> beam) & 1:
            continue
        for half, targets in enumerate(packet["tune"]):
            first = half * length // 2
            places = [first + length // 8, first + length // 4, first + 3 * length // 8]

            def moves(index):
                moved_i = (change_i * estimate_i[index] + change_q * estimate_q[index]) & 0xFFF
                moved_q = (change_q * estimate_i[index] - change_i * estimate_q[index]) & 0xFFF
                return moved_i, moved_q

            window_i = samples_i[beam, offset + first:offset + first + length // 2]
            window_q = samples_q[beam, offset + first:offset + first + length // 2]
            part = slice(first, first + length // 2)
            now_i = int((window_i * estimate_i[part] + window_q * estimate_q[part]).sum()) & 0xFFF
            now_q = int((window_q * estimate_i[part] - window_i * estimate_q[part]).sum()) & 0xFFF
            first_i, first_q = moves(places[0])
            second_i, second_q = moves(places[1])
            pair_keys = (((first_i[:, None] + second_i[None, :]) & 0xFFF) << 12
                         | ((first_q[:, None] + second_q[None, :]) & 0xFFF)).ravel()
            table = np.full(1 << 24, -1, dtype=np.int64)
            table[pair_keys] = np.arange(len(pair_keys))
            third_i, third_q = moves(places[2])
            wanted = (((targets[0] - now_i - third_i) & 0xFFF) << 12) | ((targets[1] - now_q - third_q) & 0xFFF)
            found = np.flatnonzero(table[wanted] >= 0)
            if len(found) == 0:
                raise SystemExit(f"packet at {offset}, beam {beam}: no tuning of half {half} found")
            pair = table[wanted[found[0]]]
            for index, choice in zip(places, (pair // len(steps) ** 2, pair % len(steps) ** 2, found[0])):
                samples_i[beam, offset + index] += change_i[choice]
                samples_q[beam, offset + index] += change_q[choice]


# CASE
def build_case(packets, seed):
    rng = np.random.default_rng(seed)
    last_end = max(packet["offset"] + packet["length"] for packet in packets)
    count = ((last_end + 3) // 4) * 4 + model.WINDOW_SAMPLES + 64

    # background: full scale outside the packets, small noise inside them
    samples_i = rng.integers(-32768, 32768, size=(BEAMS, count)).astype(np.int64)
    samples_q = rng.integers(-32768, 32768, size=(BEAMS, count)).astype(np.int64)
    for packet in packets:
        part = slice(packet["offset"], packet["offset"] + packet["length"])
        samples_i[:, part] = rng.integers(-NOISE, NOISE + 1, size=(BEAMS, packet["length"]))
        samples_q[:, part] = rng.integers(-NOISE, NOISE + 1, size=(BEAMS, packet["length"]))

    # packets placed into the beams
    for number, packet in enumerate(packets):
        offset, length = packet["offset"], packet["length"]
        packet["tag"] = TAG_BASE + number
        packet["replica_i"], packet["replica_q"] = make_replica(rng, packet["replica"], length,
                                                                    packet.get("limit", 128))
        doppler = packet["coarse"] * 2.0 ** -24 + packet["residual"] / length
        part = slice(offset, offset + length)
        if "phases" in packet:
            packet["beam_phases"] = [2 * math.pi * turns for turns in packet["phases"]]
        else:
            packet["beam_phases"] = [rng.uniform(0, 2 * math.pi) if gain else 0.0 for gain in packet["gains"]]
        background = (samples_i[:, part].copy(), samples_q[:, part].copy())

        def place(samples_i, samples_q, background, packet):
            for beam in range(BEAMS):
                gain = packet["gains"][beam]
                if gain == 0:
                    continue
                clean_i, clean_q = sic_run.make_signal(packet["replica_i"], packet["replica_q"], gain,
                                                       packet["beam_phases"][beam], doppler)
                samples_i[beam, part] = np.clip(background[0][beam] + clean_i, -32768, 32767)
                samples_q[beam, part] = np.clip(background[1][beam] + clean_q, -32768, 32767)
                if packet["spikes"]:
                    place_spikes(samples_i[beam], samples_q[beam], clean_i, clean_q, offset, packet["spikes"])

        place(samples_i, samples_q, background, packet)
        if packet.get("negative_digit"):
            nudge_gain(samples_i, samples_q, background, packet, place)
        if packet.get("probe"):
            packet["probed"] = probe_replica(rng, samples_i, samples_q, background, packet, place)
        if packet.get("tune"):
            tune_sums(samples_i, samples_q, packet)

    # packets through the model, in queue order
    residual_i = samples_i.copy()
    residual_q = samples_q.copy()
    beam_param = [0] * BEAMS
    saturated_words = 0
    clipped_places = set()
    wide_terms = 0
    narrow_differs = 0
    for packet in packets:
        offset, length, mask = packet["offset"], packet["length"], packet["mask"]
        disabled = packet.get("disabled", 0)
        enabled = mask & ~disabled
        part = slice(offset, offset + length)
        windows = [(residual_i[beam, part].copy(), residual_q[beam, part].copy()) if (mask >> beam) & 1 else None
                   for beam in range(BEAMS)]
        result = model.process_packet(windows, packet["replica_i"], packet["replica_q"], mask, packet["coarse"],
                                      disabled)
        words = set()
        for beam in range(BEAMS):
            if not (enabled >> beam) & 1:
                continue
            new_i, new_q = result["residuals"][beam]
            rot_i, rot_q = model.rotate_replica(packet["replica_i"], packet["replica_q"], result["phases"][beam],
                                                model.wrap(result["cancel_step"], 24))
            term_i = (rot_i * result["amplitudes"][beam] + (1 << 13)) >> 14
            term_q = (rot_q * result["amplitudes"][beam] + (1 << 13)) >> 14
            clipped_i = new_i != windows[beam][0] - term_i
            clipped_q = new_q != windows[beam][1] - term_q
            for window, term, new in ((windows[beam][0], term_i, new_i), (windows[beam][1], term_q, new_q)):
                narrow = np.clip(window - np.clip(term, -32768, 32767), -32768, 32767)
                wide_terms += int(np.count_nonzero((term < -32768) | (term > 32767)))
                narrow_differs += int(np.count_nonzero(narrow != new))
            for component, clipped in enumerate((clipped_i, clipped_q)):
                for index in np.flatnonzero(clipped):
                    sample = offset + int(index)
                    words.add(sample >> 2)
                    clipped_places.add((beam, (sample >> 2) % 4, sample % 4, component))
            residual_i[beam, part] = new_i
            residual_q[beam, part] = new_q
            beam_param[beam] = (result["amplitudes"][beam] << 16) | result["phases"][beam]
        # Every masked beam writes a word back in the same cycle, so CNT_SAT counts words.
        packet["saturated_words"] = len(words)
        saturated_words += len(words)
        packet["windows"] = windows
        packet["result"] = result
        packet["fine_step"] = result["fine_step"]
        packet["beam_param"] = list(beam_param)
        packet["amplitudes"] = result["amplitudes"]
        packet["phases"] = result["phases"]
    return dict(count=count, samples=(samples_i, samples_q), residuals=(residual_i, residual_q),
                saturated_words=saturated_words, clipped_places=len(clipped_places), wide_terms=wide_terms,
                narrow_differs=narrow_differs)


def descriptor(packet):
    return (packet["mask"] | packet["offset"] << 6 | packet["length"] << 22
            | (packet["coarse"] & 0xFFFF) << 34 | packet["tag"] << 50)


def pack(sample_i, sample_q):
    return (int(sample_i) & 0xFFFF) << 16 | (int(sample_q) & 0xFFFF)


def write_case(path, name, seed, case, packets):
    count = case["count"]
    if count > BEAM_STRIDE:
        raise SystemExit(f"{count} samples a beam do not fit the stride of {BEAM_STRIDE}")
    if RECORD_BASE + RECORD_WORDS * len(packets) > REPLICA_BASE:
        raise SystemExit(f"{len(packets)} packet records overrun the replica beats")
    lines = [
        "// Exact case of the top-level testbench (run 'exact').",
        f"// Written by: python3 model/write_exact_case.py{'' if name == 'main' else ' --case ' + name} --seed {seed}",
        "// Do not edit; the layout is in model/write_exact_case.py.",
        f"@{HEADER_BASE:05x}",
        f"{count:08x} {len(packets):08x} {case['saturated_words']:08x}",
    ]
    replica_address = REPLICA_BASE
    for number, packet in enumerate(packets):
        word = descriptor(packet)
        last_word = (packet["offset"] + packet["length"] - 1) >> 2
        record = [word & 0xFFFFFFFF, word >> 32, replica_address, 4 * (last_word + 1),
                  packet["fine_step"]] + packet["beam_param"]
        disabled = ""
        if "disabled" in packet:
            record.append(packet["disabled"])
            disabled = f", disabled {packet['disabled']:02x}"
        if "written" in packet:
            record.append(1 << 31 | packet["written"])
            disabled += f", {packet['written']:02x} written in progress"
        lines.append(f"// packet {number}: tag {packet['tag']:02x}, offset {packet['offset']}, "
                     f"length {packet['length']}, mask {packet['mask']:02x}{disabled}, coarse {packet['coarse']}, "
                     f"{packet['saturated_words']} words saturated")
        lines.append(f"@{RECORD_BASE + RECORD_WORDS * number:05x}")
        lines.append(" ".join(f"{value:08x}" for value in record))
        beats = []
        for beat in range(packet["length"] // 4):
            value = 0
            for lane in range(4):
                index = 4 * beat + lane
                value |= ((int(packet["replica_i"][index]) & 0xFF) << 8
                          | (int(packet["replica_q"][index]) & 0xFF)) << (16 * lane)
            beats.extend((value & 0xFFFFFFFF, value >> 32))
        lines.append(f"@{replica_address:05x}")
        for start in range(0, len(beats), 8):
            lines.append(" ".join(f"{value:08x}" for value in beats[start:start + 8]))
        replica_address += len(beats)
    if replica_address > INPUT_BASE:
        raise SystemExit("replica beats overrun the input samples")

    for name, base, (values_i, values_q) in (("input", INPUT_BASE, case["samples"]),
                                             ("expected residual", EXPECTED_BASE, case["residuals"])):
        for beam in range(BEAMS):
            lines.append(f"// {name}, beam {beam}")
            lines.append(f"@{base + BEAM_STRIDE * beam:05x}")
            words = [f"{pack(values_i[beam, n], values_q[beam, n]):08x}" for n in range(count)]
            for start in range(0, count, 8):
                lines.append(" ".join(words[start:start + 8]))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write an exact case of the top-level testbench.")
    parser.add_argument("--case", choices=sorted(CASES), default="main")
    parser.add_argument("--seed", type=int)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--faults", action="store_true",
                        help="also count the multiplier and reduction tree faults that the case detects")
    arguments = parser.parse_args()
    packets, seed, file_name = CASES[arguments.case]
    seed = arguments.seed if arguments.seed is not None else seed
    out = arguments.out or pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / file_name
    case = build_case(packets, seed)
    write_case(out, arguments.case, seed, case, packets)
    for number, packet in enumerate(packets):
        probed = f", {packet['probed']} replica samples probed" if "probed" in packet else ""
        print(f"packet {number}: tag {packet['tag']:02x} fine step {model.wrap(packet['fine_step'], 24)}, "
              f"amplitudes {packet['amplitudes']}, phases {[hex(value) for value in packet['phases']]}, "
              f"{packet['saturated_words']} words saturated{probed}")
    print(f"saturated: {case['clipped_places']} of {BEAMS * 32} beam, bank, word position and I or Q")
    print(f"terms beyond 16 bits: {case['wide_terms']}, residuals that a term clipped to 16 bits would change: "
          f"{case['narrow_differs']}")
    print(f"wrote {out} ({out.stat().st_size} bytes, {case['count']} samples a beam)")
    if arguments.faults:
        import datapath_faults
        # The tree faults are counted over the two cases aimed at the datapath.
        cases = {arguments.case: packets} if arguments.case != "disable" else {}
        for name, (other, other_seed, _) in CASES.items():
            if name not in cases and name != "disable":
                build_case(other, other_seed)
                cases[name] = other
        datapath_faults.report(cases)


if __name__ == "__main__":
    main()
