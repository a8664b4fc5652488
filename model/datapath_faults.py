"""Bit-level models of the amplitude multipliers and the lane reduction, with single-bit faults."""
import numpy as np

import sic_model as model

# FAULT PLACES
# A fault is (adder, node, bit, kind) with kind 0 (stuck at 0), 1 (stuck at 1)
# or 2 (inverted). The nodes are the pins of the adder's gates: the two XORs
# of the sum, the three ANDs and two ORs of the carry.
NODES = ("ab.a", "ab.b", "ab.y", "abc.c", "abc.y",
         "and_ab.a", "and_ab.b", "and_ac.a", "and_ac.c", "and_bc.b", "and_bc.c",
         "and_ab.y", "and_ac.y", "and_bc.y", "or_first.y", "carry.y")
KINDS = (0, 1, 2)


def force(value, fault, node, mask):
    if fault is None or fault[1] != node:
        return value
    bit = np.int64(1) << fault[2]
    if fault[3] == 0:
        return value & ~bit
    if fault[3] == 1:
        return (value | bit) & mask
    return value ^ bit


def adder(a, b, c, width, fault=None):
    """Carry-save adder as the RTL writes it, with an optional fault on one of its pins."""
    mask = np.int64((1 << width) - 1)
    low = np.int64((1 << (width - 1)) - 1)
    ab = force(force(a, fault, "ab.a", mask) ^ force(b, fault, "ab.b", mask), fault, "ab.y", mask)
    total = force(ab ^ force(c, fault, "abc.c", mask), fault, "abc.y", mask)
    and_ab = force((force(a, fault, "and_ab.a", mask) & force(b, fault, "and_ab.b", mask)) & low, fault, "and_ab.y", low)
    and_ac = force((force(a, fault, "and_ac.a", mask) & force(c, fault, "and_ac.c", mask)) & low, fault, "and_ac.y", low)
    and_bc = force((force(b, fault, "and_bc.b", mask) & force(c, fault, "and_bc.c", mask)) & low, fault, "and_bc.y", low)
    first = force(and_ab | and_ac, fault, "or_first.y", low)
    carry = force(((first | and_bc) & low) << 1, fault, "carry.y", mask)
    return total & mask, carry & mask


def tree(rows, width, fault=None):
    queue = list(rows)
    for number in range(len(rows) - 2):
        here = fault if fault is not None and fault[0] == number else None
        queue.extend(adder(queue[3 * number], queue[3 * number + 1], queue[3 * number + 2], width, here))
    return queue[-2], queue[-1]


def tree_faults(rows, width):
    """Every fault of a tree of this many rows, skipping the pins that the RTL leaves out."""
    faults = []
    for number in range(rows - 2):
        for node in NODES:
            bits = range(width)
            if node.startswith("and_") or node == "or_first.y":
                bits = range(width - 1)
            elif node == "carry.y":
                bits = range(1, width)
            for bit in bits:
                for kind in KINDS:
                    faults.append((number, node, bit, kind))
    return faults


# AMPLITUDE MULTIPLIER
def booth_digits(value, digits, signed):
    padded = (value & 0xFFFF) << 1
    if signed and value & 0x8000:
        padded |= ((1 << (2 * digits + 1)) - 1) ^ 0x1FFFF
    one = two = negative = 0
    for digit in range(digits):
        low = (padded >> (2 * digit)) & 1
        middle = (padded >> (2 * digit + 1)) & 1
        high = (padded >> (2 * digit + 2)) & 1
        one |= (middle ^ low) << digit
        two |= ((high & (1 - middle) & (1 - low)) | ((1 - high) & middle & low)) << digit
        negative |= high << digit
    return one, two, negative


def booth_rows(multiplicand, one, two, negative, digits, width, signed, rounding):
    """Rows of booth_rows for an array of 16-bit multiplicands and one set of digits."""
    mask = np.int64((1 << width) - 1)
    value = np.asarray(multiplicand, dtype=np.int64) & 0xFFFF
    wide = value | ((value >> 15) << 16)
    rows = []
    for digit in range(digits):
        magnitude = (wide if (one >> digit) & 1 else 0) | (((value << 1) & 0x1FFFF) if (two >> digit) & 1 else 0)
        partial = (magnitude ^ (0x1FFFF if (negative >> digit) & 1 else 0)) + 0 * value
        top = (partial >> 16) & 1
        if digit == 0:
            row = ((1 - top) << 18) | (top << 17) | partial
        else:
            previous = (negative >> (digit - 1)) & 1
            rounding_bit = 1 if rounding and digit == 7 else 0
            row = ((1 << 19) | ((1 - top) << 18) | ((partial & 0xFFFF) << 2) | (rounding_bit << 1) | previous)
            row = row << (2 * digit - 2)
        rows.append(row & mask)
    if signed:
        rows.append(np.full(value.shape, ((negative >> (digits - 1)) & 1) << (2 * digits - 2), dtype=np.int64) & mask)
    return rows


def scale_terms(multiplicand, amplitude, fault=None):
    """Cancellation terms of one component: multiplicand * amplitude, rounded and saturated."""
    one, two, negative = booth_digits(amplitude, 9, False)
    rows = booth_rows(multiplicand, one, two & 0xFF, negative & 0xFF, 9, 32, False, True)
    total_sum, total_carry = tree(rows, 32, fault)
    product = (total_sum + total_carry) & np.int64(0xFFFFFFFF)
    value = product >> 14
    value = np.where(value >> 17 != 0, value - (1 << 18), value)
    return np.clip(value, -32768, 32767)


SCALE_FAULTS = tree_faults(9, 32)


def scale_detected(multiplicands, amplitudes):
    """Set of SCALE_FAULTS that change a term, for lists of multiplicand arrays and their amplitude codes."""
    detected = set()
    for values, amplitude in zip(multiplicands, amplitudes):
        values = np.unique(np.asarray(values, dtype=np.int64))
        good = scale_terms(values, amplitude)
        for fault in SCALE_FAULTS:
            if fault not in detected and np.any(scale_terms(values, amplitude, fault) != good):
                detected.add(fault)
    return detected


# LANE REDUCTION
def lane_pairs(window_i, window_q, rotated_i, rotated_q):
    """Each lane's carry-save pair of the two half sums, as the correlator registers them.

    Returns, for each half, four arrays (in-phase sum, in-phase carry,
    quadrature sum, quadrature carry) with one entry a lane.
    """
    length = len(window_i)
    mask = np.int64((1 << 44) - 1)
    start = ((-length) & 0x3FFF) << 30
    window_i = np.asarray(window_i, dtype=np.int64)
    window_q = np.asarray(window_q, dtype=np.int64)
    halves = []
    for part in (range(0, length // 2), range(length // 2, length)):
        lanes = np.array(list(part)).reshape(-1, 4).T
        registers = []
        for lane in range(4):
            indices = lanes[lane]
            pairs = [[np.int64(start), np.int64(0)], [np.int64(start), np.int64(0)]]
            for index in indices:
                digits_i = booth_digits(int(rotated_i[index]) & 0xFFFF, 8, True)
                digits_q = booth_digits(int(rotated_q[index]) & 0xFFFF, 8, True)
                negated_q = (digits_q[0], digits_q[1], digits_q[2] ^ 0xFF)
                products = []
                for sample, digits in ((window_i[index], digits_i), (window_q[index], digits_q),
                                       (window_q[index], digits_i), (window_i[index], negated_q)):
                    rows = booth_rows(np.array([sample]), *digits, 8, 33, True, False)
                    products.extend(int(value[0]) for value in tree(rows, 33))
                for number in range(2):
                    rows = [np.int64(value) for value in products[4 * number:4 * number + 4]] + pairs[number]
                    pairs[number] = [value & mask for value in tree(rows, 44)]
            registers.append(pairs)
        halves.append(registers)
    return halves


def reduce_outputs(registers, tree_fault=None, register_fault=None, component=0):
    """Sent in-phase and quadrature sums of one half from the lanes' pairs.

    tree_fault applies to the reduction tree of component (0 in-phase, 1
    quadrature). register_fault is (register, bit, kind) on that component's
    sum (0) or carry (1) register.
    """
    mask = np.int64((1 << 44) - 1)
    sent = []
    for number in range(2):
        rows = [np.int64(registers[lane][number][1]) for lane in range(4)]
        rows += [np.int64(registers[lane][number][0]) for lane in range(4)]
        total = list(tree(rows, 44, tree_fault if number == component else None))
        if register_fault is not None and number == component:
            which, bit, kind = register_fault
            total[which] = force(total[which], (0, "register", bit, kind), "register", mask)
        value = int((total[0] + total[1]) & mask) >> 12
        sent.append(model.wrap(value, 32))
    return sent


REDUCE_TREE_FAULTS = tree_faults(8, 44)
REDUCE_REGISTER_FAULTS = [(which, bit, kind) for which in range(2) for bit in range(44) for kind in KINDS]


# COVERAGE OF A CASE
def cancel_multiplicands(packet, beam):
    """Rotated replica of a packet's cancel pass in one beam, by lane."""
    result = packet["result"]
    rotated_i, rotated_q = model.rotate_replica(packet["replica_i"], packet["replica_q"], result["phases"][beam],
                                                model.wrap(result["cancel_step"], 24))
    return [(rotated_i[lane::4], rotated_q[lane::4]) for lane in range(4)]


def scale_coverage(packets, beam, lane, component):
    """Faults of one multiplier tree that a case's cancel passes detect."""
    values = []
    amplitudes = []
    for packet in packets:
        if (packet["mask"] >> beam) & 1:
            values.append(cancel_multiplicands(packet, beam)[lane][component])
            amplitudes.append(packet["result"]["amplitudes"][beam])
    return scale_detected(values, amplitudes)


def estimate_outputs(packet, sums):
    fine, cancel_step, phases, amplitudes, _ = model.joint_estimate(
        packet["mask"], len(packet["replica_i"]), packet["coarse"], packet["result"]["energy"], sums)
    masked = [beam for beam in range(6) if (packet["mask"] >> beam) & 1]
    return fine, cancel_step, [phases[beam] for beam in masked], [amplitudes[beam] for beam in masked]


def reduce_coverage(packets, beam, component):
    """Faults of one reduction tree and its registers that change an estimate of a case."""
    tree_detected = set()
    register_detected = set()
    for packet in packets:
        if not (packet["mask"] >> beam) & 1:
            continue
        window_i, window_q = packet["windows"][beam]
        estimate_i, estimate_q = model.rotate_replica(packet["replica_i"], packet["replica_q"], 0, packet["coarse"])
        halves = lane_pairs(window_i, window_q, estimate_i, estimate_q)
        good = estimate_outputs(packet, packet["result"]["sums"])
        seen = {}

        def changes(first, second):
            sums = list(packet["result"]["sums"])
            sums[beam] = tuple(first) + tuple(second)
            key = sums[beam]
            if key not in seen:
                seen[key] = estimate_outputs(packet, sums) != good
            return seen[key]

        for fault in REDUCE_TREE_FAULTS:
            if fault not in tree_detected and changes(reduce_outputs(halves[0], tree_fault=fault, component=component),
                                                      reduce_outputs(halves[1], tree_fault=fault, component=component)):
                tree_detected.add(fault)
        for fault in REDUCE_REGISTER_FAULTS:
            if fault not in register_detected and changes(
                    reduce_outputs(halves[0], register_fault=fault, component=component),
                    reduce_outputs(halves[1], register_fault=fault, component=component)):
                register_detected.add(fault)
    return tree_detected, register_detected


# REPORT
NAMED = {
    "multiplier, lane 2 Q, adder 6, b[3] stuck at 1 in 'b & c'": ("scale", 0, 2, 1, (6, "and_bc.b", 3, 1)),
    "reduction I, adder 5, sum[42] stuck at 1": ("tree", 0, 0, (5, "abc.y", 42, 1)),
    "reduction I, in_phase_carry_q[6] inverted": ("register", 0, 0, (1, 6, 2)),
}


def scale_job(job):
    packets, beam, lane, component = job
    return scale_coverage(packets, beam, lane, component)


def reduce_job(job):
    packets, beam, component = job
    return reduce_coverage(packets, beam, component)


def report(cases, processes=4):
    """Prints, for each case and for all together, the share of tree faults detected in beam 0 and in all beams."""
    from multiprocessing import Pool

    scale_places = [(beam, lane, component) for beam in range(6) for lane in range(4) for component in range(2)]
    reduce_places = [(beam, component) for beam in range(6) for component in range(2)]
    found = {}
    with Pool(processes) as pool:
        for name, packets in cases.items():
            scale = pool.map(scale_job, [(packets,) + place for place in scale_places])
            reduced = pool.map(reduce_job, [(packets,) + place for place in reduce_places])
            found[name] = (dict(zip(scale_places, scale)), dict(zip(reduce_places, reduced)))
    names = list(cases) + ["all"]
    found["all"] = ({place: set().union(*(found[name][0][place] for name in cases)) for place in scale_places},
                    {place: tuple(set().union(*(found[name][1][place][part] for name in cases)) for part in range(2))
                     for place in reduce_places})

    def share(sets, total):
        counts = [len(value) for value in sets]
        return f"{min(counts) / total:6.1%} {sum(counts) / len(counts) / total:6.1%}"

    print(f"{'faults detected (least, mean)':34} " + " ".join(f"{name:>14}" for name in names))
    rows = [
        ("multiplier trees, beam 0", lambda scale, reduced: share([scale[p] for p in scale_places if p[0] == 0],
                                                                   len(SCALE_FAULTS))),
        ("multiplier trees, all beams", lambda scale, reduced: share(scale.values(), len(SCALE_FAULTS))),
        ("reduction trees, beam 0", lambda scale, reduced: share([reduced[p][0] for p in reduce_places if p[0] == 0],
                                                                  len(REDUCE_TREE_FAULTS))),
        ("reduction trees, all beams", lambda scale, reduced: share([value[0] for value in reduced.values()],
                                                                     len(REDUCE_TREE_FAULTS))),
        ("reduction registers, beam 0", lambda scale, reduced: share(
            [reduced[p][1] for p in reduce_places if p[0] == 0], len(REDUCE_REGISTER_FAULTS))),
        ("reduction registers, all beams", lambda scale, reduced: share([value[1] for value in reduced.values()],
                                                                         len(REDUCE_REGISTER_FAULTS))),
    ]
    for label, figure in rows:
        print(f"{label:34} " + " ".join(f"{figure(*found[name]):>14}" for name in names))
    for label, place in NAMED.items():
        marks = []
        for name in names:
            scale, reduced = found[name]
            if place[0] == "scale":
                marks.append(place[4] in scale[place[1:4]])
            else:
                marks.append(place[3] in reduced[place[1:3]][0 if place[0] == "tree" else 1])
        print(f"{label}: " + ", ".join(f"{name} {'detected' if mark else 'missed'}" for name, mark in zip(names, marks)))


def rare_multiplicands(amplitude, bits=6, limit=8, reach=21000):
    """Multiplicands that alone show a low-bit tree fault which few multiplicands show at this amplitude code."""
    values = np.arange(-reach, reach + 1, dtype=np.int64)
    good = scale_terms(values, amplitude)
    rare = set()
    for fault in SCALE_FAULTS:
        if fault[2] >= bits:
            continue
        hits = values[scale_terms(values, amplitude, fault) != good]
        if 0 < len(hits) <= limit:
            rare.update(int(value) for value in hits)
    return np.array(sorted(rare), dtype=np.int64)
