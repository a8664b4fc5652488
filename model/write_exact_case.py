#!/usr/bin/env python3
"""Writes tests/cases/exact_case.hex, the input and the bit-exact residuals of the exact testbench run."""
import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sic_model as model
import sic_run

BEAMS = 6
NOISE = 32                                  # background inside packets, each of I and Q
TAG_BASE = 0xA0

# CASE LAYOUT
# One array of 32-bit words. The header holds the samples a beam, the packet
# count and the expected CNT_SAT. A packet record holds the descriptor (low word
# first), the address of its replica beats, the sample count after which it is
# sent, and the expected FINE_STEP and BEAM_PARAM 0 to 5 once it is done.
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
SPIKE_LEVEL = 2500                          # least packet I and Q at a spike


# REPLICAS AND SIGNALS
def make_replica(rng, kind, length, limit):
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


# CASE
def build_case(seed):
    rng = np.random.default_rng(seed)
    last_end = max(packet["offset"] + packet["length"] for packet in PACKETS)
    count = ((last_end + 3) // 4) * 4 + model.WINDOW_SAMPLES + 64

    # background: full scale outside the packets, small noise inside them
    samples_i = rng.integers(-32768, 32768, size=(BEAMS, count)).astype(np.int64)
    samples_q = rng.integers(-32768, 32768, size=(BEAMS, count)).astype(np.int64)
    for packet in PACKETS:
        part = slice(packet["offset"], packet["offset"] + packet["length"])
        samples_i[:, part] = rng.integers(-NOISE, NOISE + 1, size=(BEAMS, packet["length"]))
        samples_q[:, part] = rng.integers(-NOISE, NOISE + 1, size=(BEAMS, packet["length"]))

    # packets placed into the beams
    for number, packet in enumerate(PACKETS):
        offset, length = packet["offset"], packet["length"]
        packet["tag"] = TAG_BASE + number
        packet["replica_i"], packet["replica_q"] = make_replica(rng, packet["replica"], length,
                                                                    packet.get("limit", 128))
        doppler = packet["coarse"] * 2.0 ** -24 + packet["residual"] / length
        part = slice(offset, offset + length)
        for beam in range(BEAMS):
            gain = packet["gains"][beam]
            if gain == 0:
                continue
            clean_i, clean_q = sic_run.make_signal(packet["replica_i"], packet["replica_q"], gain,
                                                   rng.uniform(0, 2 * math.pi), doppler)
            samples_i[beam, part] = np.clip(samples_i[beam, part] + clean_i, -32768, 32767)
            samples_q[beam, part] = np.clip(samples_q[beam, part] + clean_q, -32768, 32767)
            if packet["spikes"]:
                place_spikes(samples_i[beam], samples_q[beam], clean_i, clean_q, offset, packet["spikes"])

    # packets through the model, in queue order
    residual_i = samples_i.copy()
    residual_q = samples_q.copy()
    beam_param = [0] * BEAMS
    saturated_words = 0
    clipped_places = set()
    for packet in PACKETS:
        offset, length, mask = packet["offset"], packet["length"], packet["mask"]
        part = slice(offset, offset + length)
        windows = [(residual_i[beam, part].copy(), residual_q[beam, part].copy()) if (mask >> beam) & 1 else None
                   for beam in range(BEAMS)]
        result = model.process_packet(windows, packet["replica_i"], packet["replica_q"], mask, packet["coarse"])
        words = set()
        for beam in range(BEAMS):
            if not (mask >> beam) & 1:
                continue
            new_i, new_q = result["residuals"][beam]
            rot_i, rot_q = model.rotate_replica(packet["replica_i"], packet["replica_q"], result["phases"][beam],
                                                model.wrap(result["cancel_step"], 24))
            term_i = (rot_i * result["amplitudes"][beam] + (1 << 13)) >> 14
            term_q = (rot_q * result["amplitudes"][beam] + (1 << 13)) >> 14
            clipped_i = new_i != windows[beam][0] - term_i
            clipped_q = new_q != windows[beam][1] - term_q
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
        packet["fine_step"] = result["fine_step"]
        packet["beam_param"] = list(beam_param)
        packet["amplitudes"] = result["amplitudes"]
        packet["phases"] = result["phases"]
    return dict(count=count, samples=(samples_i, samples_q), residuals=(residual_i, residual_q),
                saturated_words=saturated_words, clipped_places=len(clipped_places))


def descriptor(packet):
    return (packet["mask"] | packet["offset"] << 6 | packet["length"] << 22
            | (packet["coarse"] & 0xFFFF) << 34 | packet["tag"] << 50)


def pack(sample_i, sample_q):
    return (int(sample_i) & 0xFFFF) << 16 | (int(sample_q) & 0xFFFF)


def write_case(path, seed, case):
    count = case["count"]
    if count > BEAM_STRIDE:
        raise SystemExit(f"{count} samples a beam do not fit the stride of {BEAM_STRIDE}")
    if RECORD_BASE + RECORD_WORDS * len(PACKETS) > REPLICA_BASE:
        raise SystemExit(f"{len(PACKETS)} packet records overrun the replica beats")
    lines = [
        "// Exact case of the top-level testbench (run 'exact').",
        f"// Written by: python3 model/write_exact_case.py --seed {seed}",
        "// Do not edit; the layout is in model/write_exact_case.py.",
        f"@{HEADER_BASE:05x}",
        f"{count:08x} {len(PACKETS):08x} {case['saturated_words']:08x}",
    ]
    replica_address = REPLICA_BASE
    for number, packet in enumerate(PACKETS):
        word = descriptor(packet)
        last_word = (packet["offset"] + packet["length"] - 1) >> 2
        record = [word & 0xFFFFFFFF, word >> 32, replica_address, 4 * (last_word + 1),
                  packet["fine_step"]] + packet["beam_param"]
        lines.append(f"// packet {number}: tag {packet['tag']:02x}, offset {packet['offset']}, "
                     f"length {packet['length']}, mask {packet['mask']:02x}, coarse {packet['coarse']}, "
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
    parser = argparse.ArgumentParser(description="Write the exact case of the top-level testbench.")
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "exact_case.hex")
    arguments = parser.parse_args()
    case = build_case(arguments.seed)
    write_case(arguments.out, arguments.seed, case)
    for number, packet in enumerate(PACKETS):
        print(f"packet {number}: tag {packet['tag']:02x} fine step {model.wrap(packet['fine_step'], 24)}, "
              f"amplitudes {packet['amplitudes']}, phases {[hex(value) for value in packet['phases']]}, "
              f"{packet['saturated_words']} words saturated")
    print(f"saturated: {case['clipped_places']} of {BEAMS * 32} beam, bank, word position and I or Q")
    print(f"wrote {arguments.out} ({arguments.out.stat().st_size} bytes, {case['count']} samples a beam)")


if __name__ == "__main__":
    main()
