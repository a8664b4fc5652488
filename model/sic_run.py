#!/usr/bin/env python3
import argparse
import math
import pathlib
import statistics

import numpy as np

import sic_model as model

LENGTHS = (64, 1024, 2048)
AMPLITUDES = (4, 32, 160)                   # packet amplitude over the 8-bit replica
COARSE_STEPS = (-32768, -4099, 0, 12345, 32767)
PHASES = [math.radians(degrees) for degrees in (0.3, 44, 46, 89.7, 90.3, 135, 179.7, 180.3, 226, 269.7, 270.3, 359.7)]
RESIDUALS = [fraction / 8 for fraction in range(-4, 5)]   # times 1/L turns a sample
SIX_BEAM_AMPLITUDES = (160, 64, 16, 4, 100, 8)


# CLEAN PACKETS
def make_replica(rng, length):
    """Constant-envelope MSK-like replica, 8-bit I and Q."""
    symbols = rng.choice((-1, 1), size=(length + 3) // 4)
    steps = np.repeat(symbols, 4)[:length] * math.pi / 8
    angle = np.cumsum(steps) + rng.uniform(0, 2 * math.pi)
    replica_i = np.clip(np.round(120 * np.cos(angle)), -127, 127).astype(np.int64)
    replica_q = np.clip(np.round(120 * np.sin(angle)), -127, 127).astype(np.int64)
    return replica_i, replica_q


def make_filtered_replica(rng, length):
    """Filtered QPSK replica, whose envelope is not constant."""
    symbols = rng.choice((-1, 1), size=(2, (length + 3) // 4))
    chips = np.repeat(symbols[0] + 1j * symbols[1], 4)[:length]
    window = np.hanning(9)
    shaped = np.convolve(chips, window / window.sum(), mode="same")
    shaped *= 120 / np.max(np.abs(shaped))
    return (np.clip(np.round(shaped.real), -127, 127).astype(np.int64),
            np.clip(np.round(shaped.imag), -127, 127).astype(np.int64))


def make_signal(replica_i, replica_q, amplitude, phase, doppler):
    """The packet as received: amplitude, phase and Doppler (turns a sample), in 16-bit samples."""
    m = np.arange(len(replica_i))
    signal = amplitude * (replica_i + 1j * replica_q) * np.exp(1j * (phase + 2 * math.pi * doppler * m))
    return (np.clip(np.round(signal.real), -32768, 32767).astype(np.int64),
            np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64))


def depth_db(window, residual):
    signal = float((window[0] ** 2 + window[1] ** 2).sum())
    left = float((residual[0] ** 2 + residual[1] ** 2).sum())
    return 10 * math.log10(signal / left) if left else math.inf


def residual_energy(window, replica, phase, step, amplitude):
    rot_i, rot_q = model.rotate_replica(replica[0], replica[1], phase, step)
    residual_i, residual_q, _ = model.cancel(window[0], window[1], rot_i, rot_q, amplitude)
    return depth_db(window, (residual_i, residual_q))


def run_packet(rng, length, amplitudes, phases, coarse, residual, replica_maker=make_replica):
    replica = replica_maker(rng, length)
    doppler = coarse * 2.0 ** -24 + residual / length
    windows = [None] * 6
    mask = 0
    for beam, (amplitude, phase) in enumerate(zip(amplitudes, phases)):
        windows[beam] = make_signal(*replica, amplitude, phase, doppler)
        mask |= 1 << beam
    result = model.process_packet(windows, *replica, mask, coarse)
    result.update(replica=replica, windows=windows, mask=mask, length=length, coarse=coarse)
    result["depths"] = [depth_db(windows[beam], result["residuals"][beam]) for beam in range(len(amplitudes))]
    return result


def variant_depths(result, beam):
    """Depths without the move-back, without the loss correction, and with the rotator gain alone folded."""
    internals = result["internals"]
    window = result["windows"][beam]
    phase = result["phases"][beam]
    amplitude = result["amplitudes"][beam]
    step = model.wrap(result["cancel_step"], 24)
    middle_phase = (phase + ((internals["move_back"] + 256) >> 9)) & 0xFFFF
    theta = 2 * math.pi * internals["half_angle"] / 2 ** model.VECTOR_ANGLE_BITS
    uncorrected = round(amplitude * (math.sin(theta) / theta if theta else 1.0))
    rotator_only = min(round(amplitude * model.ROTATOR_GAIN * model.VECTOR_GAIN), model.AMPLITUDE_MAX)
    return (residual_energy(window, result["replica"], middle_phase, step, amplitude),
            residual_energy(window, result["replica"], phase, step, uncorrected),
            residual_energy(window, result["replica"], phase, step, rotator_only))


def quadrant(phase):
    return int(math.degrees(phase) // 90) % 4


# DEPTH STUDY
def depth_study(seed):
    rng = np.random.default_rng(seed)
    print("Clean packets, one beam: depth in dB over phase, coarse step and residual Doppler")
    print(f"{'L':>5} {'amplitude':>9} {'packets':>8} {'worst':>7} {'median':>7} {'amp error dB':>13}")
    worst_all = math.inf
    by_quadrant = [math.inf] * 4
    by_residual = {}
    variants = [math.inf] * 4
    for length in LENGTHS:
        for amplitude in AMPLITUDES:
            depths = []
            amplitude_error = 0.0
            for phase in PHASES:
                for coarse in COARSE_STEPS:
                    for residual in RESIDUALS:
                        result = run_packet(rng, length, (amplitude,), (phase,), coarse, residual)
                        depth = result["depths"][0]
                        depths.append(depth)
                        by_quadrant[quadrant(phase)] = min(by_quadrant[quadrant(phase)], depth)
                        key = (length, residual)
                        by_residual[key] = min(by_residual.get(key, math.inf), depth)
                        ideal = amplitude * 256 / model.ROTATOR_GAIN
                        error = abs(20 * math.log10(result["amplitudes"][0] / ideal))
                        amplitude_error = max(amplitude_error, error)
                        if abs(residual) == 0.5 and amplitude == 160:
                            depths_now = (depth,) + variant_depths(result, 0)
                            variants = [min(old, new) for old, new in zip(variants, depths_now)]
            worst_all = min(worst_all, min(depths))
            print(f"{length:>5} {amplitude:>9} {len(depths):>8} {min(depths):>7.1f} "
                  f"{statistics.median(depths):>7.1f} {amplitude_error:>13.4f}")

    print()
    print("Worst depth by quadrant of the packet phase (dB): "
          + ", ".join(f"Q{index} {value:.1f}" for index, value in enumerate(by_quadrant)))
    print("Worst depth by residual Doppler after the coarse step (dB):")
    print(f"{'residual x L':>13} " + " ".join(f"{length:>6}" for length in LENGTHS))
    for residual in RESIDUALS:
        print(f"{residual:>13.3f} " + " ".join(f"{by_residual[(length, residual)]:>6.1f}" for length in LENGTHS))

    print()
    print("Six beams at once, amplitudes " + ", ".join(str(value) for value in SIX_BEAM_AMPLITUDES))
    six_worst = math.inf
    for length in LENGTHS:
        depths = []
        for trial in range(12):
            phases = rng.uniform(0, 2 * math.pi, size=6)
            coarse = int(rng.integers(-32768, 32768))
            residual = rng.uniform(-0.5, 0.5)
            result = run_packet(rng, length, SIX_BEAM_AMPLITUDES, phases, coarse, residual)
            depths.extend(result["depths"])
        six_worst = min(six_worst, min(depths))
        worst_by_beam = [min(depths[beam::6]) for beam in range(6)]
        print(f"  L {length:>4}: worst by beam " + ", ".join(f"{value:.1f}" for value in worst_by_beam))
    worst_all = min(worst_all, six_worst)

    print()
    print("Filtered QPSK replica (envelope not constant), amplitude 32, worst depth (dB) of 24 packets:")
    filtered_residuals = (0.0, 0.02, 0.05, 0.1, 0.25)
    print(f"{'residual x L':>13} " + " ".join(f"{length:>6}" for length in LENGTHS))
    filtered = {}
    for length in LENGTHS:
        for residual in filtered_residuals:
            depths = []
            for trial in range(24):
                sign = rng.choice((-1, 1))
                result = run_packet(rng, length, (32,), (rng.uniform(0, 2 * math.pi),),
                                    int(rng.integers(-32768, 32768)), sign * residual, make_filtered_replica)
                depths.append(result["depths"][0])
            filtered[(length, residual)] = min(depths)
    for residual in filtered_residuals:
        print(f"{residual:>13.3f} " + " ".join(f"{filtered[(length, residual)]:>6.1f}" for length in LENGTHS))

    print()
    print("Residual Doppler of half a bin (1/(2L) turns a sample), amplitude 160, worst depth (dB):")
    print(f"  as built                                  {variants[0]:6.1f}")
    print(f"  phase left at the packet middle           {variants[1]:6.1f}")
    print(f"  no correction of the Doppler loss         {variants[2]:6.1f}")
    print(f"  only the cancel rotator's gain folded     {variants[3]:6.1f}")
    print()
    print(f"Worst clean-packet depth, constant-envelope replica: {worst_all:.1f} dB")


# TEST CASES
def format_vector(mask, length, coarse, energy, sums, outputs):
    fine, cancel_step, phases, amplitudes, _ = outputs
    words = [f"{mask:02x}", f"{length:03x}", f"{coarse & 0xFFFFFF:06x}", f"{energy:08x}"]
    for beam in range(6):
        words.extend(f"{word & 0xFFFFFFFF:08x}" for word in sums[beam])
    words.extend((f"{fine:06x}", f"{cancel_step:06x}"))
    words.extend(f"{phase:04x}" for phase in phases)
    words.extend(f"{amplitude:04x}" for amplitude in amplitudes)
    return " ".join(words)


def estimator_vectors(rng):
    vectors = []

    def add(mask, length, coarse, energy, sums):
        outputs = model.joint_estimate(mask, length, coarse, energy, sums)
        vectors.append(format_vector(mask, length, coarse, energy, sums, outputs))

    # packets through the partition model
    for length in (64, 72, 1024, 2040, 2048):
        for trial in range(16):
            count = int(rng.integers(1, 7))
            beams = rng.choice(6, size=count, replace=False)
            amplitudes = [0] * 6
            phases = [0.0] * 6
            for beam in beams:
                amplitudes[beam] = float(rng.choice((1, 4, 32, 100, 180)))
                phases[beam] = rng.uniform(0, 2 * math.pi)
            coarse = int(rng.integers(-32768, 32768))
            residual = rng.uniform(-0.55, 0.55)
            replica = make_replica(rng, length)
            doppler = coarse * 2.0 ** -24 + residual / length
            est_i, est_q = model.rotate_replica(*replica, 0, coarse)
            mask = 0
            sums = []
            for beam in range(6):
                if beam in beams:
                    mask |= 1 << beam
                    window = make_signal(*replica, amplitudes[beam], phases[beam], doppler)
                    sums.append(model.correlate(*window, est_i, est_q))
                else:
                    sums.append(tuple(int(value) for value in rng.integers(-2 ** 31, 2 ** 31, size=4)))
            add(mask, length, coarse, model.replica_energy(*replica), sums)

    # random words, every quadrant and magnitude
    for trial in range(120):
        mask = int(rng.integers(1, 64))
        length = int(rng.integers(8, 257)) * 8
        coarse = int(rng.integers(-2 ** 23, 2 ** 23))
        energy = int(rng.integers(0, 2 ** 32)) >> int(rng.integers(0, 32))
        sums = []
        for beam in range(6):
            scale = int(rng.integers(0, 32))
            sums.append(tuple(int(value) >> scale for value in rng.integers(-2 ** 31, 2 ** 31, size=4)))
        add(mask, length, coarse, energy, sums)

    # limits
    low, high = -2 ** 31, 2 ** 31 - 1
    add(0x3F, 2048, 0x7FFFFF, 2 ** 32 - 1, [(low, low, low, low)] * 6)
    add(0x3F, 64, -2 ** 23, 1, [(high, high, high, high)] * 6)
    add(0x3F, 64, 0, 0, [(low, high, high, low)] * 6)
    add(0x01, 1024, 0, 1 << 20, [(0, 0, 0, 0)] * 6)
    add(0x20, 1024, 5, 1 << 13, [(1, 0, 0, 1)] * 6)
    add(0x3F, 2048, 0, 2 ** 31, [(-1, -1, -1, -1)] * 6)
    return vectors


def rotator_vectors(rng):
    lines = []
    corners = [(-128, -128), (127, 127), (-128, 127), (127, -128), (0, 0)]
    angles = [0x0000, 0x1FFF, 0x2000, 0x3FFF, 0x4000, 0x5FFF, 0x6000, 0xA000, 0xDFFF, 0xE000, 0xFFFF]
    pairs = [(i, q, a) for i, q in corners for a in angles]
    pairs += [tuple(int(v) for v in (rng.integers(-128, 128), rng.integers(-128, 128), rng.integers(0, 65536)))
              for _ in range(2000)]
    sample_i = np.array([pair[0] for pair in pairs])
    sample_q = np.array([pair[1] for pair in pairs])
    angle = np.array([pair[2] for pair in pairs])
    out_i, out_q = model.cordic_rotate(sample_i, sample_q, angle)
    for (i, q, a), x, y in zip(pairs, out_i, out_q):
        lines.append(f"{i & 0xFF:02x} {q & 0xFF:02x} {a:04x} {int(x) & 0xFFFF:04x} {int(y) & 0xFFFF:04x}")
    return lines


def write_cases(folder, seed):
    rng = np.random.default_rng(seed)
    folder.mkdir(parents=True, exist_ok=True)
    estimator = folder / "joint_estimator.txt"
    estimator.write_text(
        "# mask length coarse_step replica_energy, then S1_I S1_Q S2_I S2_Q of beams 0 to 5,\n"
        "# then fine_step cancel_step, phase of beams 0 to 5, amplitude of beams 0 to 5 (hex)\n"
        + "\n".join(estimator_vectors(rng)) + "\n")
    rotator = folder / "cordic_rotator.txt"
    rotator.write_text(
        "# replica I, replica Q, angle, rotated I, rotated Q (hex)\n"
        + "\n".join(rotator_vectors(rng)) + "\n")
    for path in (estimator, rotator):
        print(f"wrote {path} ({path.stat().st_size} bytes)")


def main():
    parser = argparse.ArgumentParser(description="Canceller numerics: depth study and test cases.")
    parser.add_argument("--seed", type=int, default=7)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("depth", help="cancellation depth of clean packets")
    cases = commands.add_parser("cases", help="write estimator and rotator vectors")
    cases.add_argument("--folder", type=pathlib.Path,
                       default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()
    if arguments.command == "depth":
        depth_study(arguments.seed)
    else:
        write_cases(arguments.folder, arguments.seed)


if __name__ == "__main__":
    main()
