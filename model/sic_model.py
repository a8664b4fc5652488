import math

import numpy as np

# ROTATOR CONSTANTS
ROTATOR_ITERATIONS = 14
ROTATOR_ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18) for i in range(ROTATOR_ITERATIONS)]
ROTATOR_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(ROTATOR_ITERATIONS))

# ESTIMATOR CONSTANTS
VECTOR_ITERATIONS = 12
VECTOR_ANGLE_BITS = 20                      # one turn is 2^20
VECTOR_ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** VECTOR_ANGLE_BITS)
               for i in range(VECTOR_ITERATIONS)]
VECTOR_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(VECTOR_ITERATIONS))
GAIN_FOLD = 1.0 / (ROTATOR_GAIN ** 2 * VECTOR_GAIN)

PRODUCT_BITS = 12                           # Doppler product mantissas
VECTOR_INPUT_BITS = 16                      # CORDIC inputs
MAGNITUDE_BITS = 14                         # amplitude multiplier operands
FACTOR_SHIFT = 13
PRODUCT_SHIFT = 32 - PRODUCT_BITS
SUM_SHIFT = 33 - VECTOR_INPUT_BITS
DOPPLER_SHIFT = 2 * PRODUCT_BITS + 3 - VECTOR_INPUT_BITS
MAGNITUDE_SHIFT = VECTOR_INPUT_BITS + 3 - MAGNITUDE_BITS
SCALE_OFFSET = 48 - FACTOR_SHIFT - MAGNITUDE_SHIFT - SUM_SHIFT
ENERGY_SHIFT = 18                           # 32-bit energy to 14-bit mantissa
ENERGY_RECIPROCAL_BITS = 15                 # quotient bits of 2^27 / mantissa
LENGTH_RECIPROCAL_BITS = 15                 # quotient bits of 2^25 / mantissa
LOSS_SEGMENT_BITS = 12                      # 2^12 angle units (1/256 turn) a segment
LOSS_FRACTION_BITS = 4
AMPLITUDE_MAX = 0xFFFF

WINDOW_SAMPLES = 4096


# INTEGER ARITHMETIC
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leading_zeros(value, width):
    return width - value.bit_length()


def ones_magnitude(value):
    return ~value if value < 0 else value


def restoring_divide(numerator_bits, divisor, quotient_bits):
    """Shift-and-subtract division of 2^numerator_bits, one quotient bit a step."""
    remainder = 1 << (numerator_bits - quotient_bits + 1)
    quotient = 0
    for _ in range(quotient_bits):
        take = remainder >= divisor
        quotient = (quotient << 1) | int(take)
        remainder = (remainder - divisor if take else remainder) << 1
    return quotient


# PARTITION ROTATOR
def cordic_rotate(i_in, q_in, angle):
    """Rotate 8-bit replica samples by 16-bit angles (numpy arrays or scalars)."""
    i_in = np.asarray(i_in, dtype=np.int64)
    q_in = np.asarray(q_in, dtype=np.int64)
    angle = np.asarray(angle, dtype=np.int64) & 0xFFFF
    x0 = i_in << 8
    y0 = q_in << 8

    quadrant = ((angle + 0x2000) >> 14) & 3
    residual = angle - quadrant * 0x4000
    residual = ((residual + 0x8000) & 0xFFFF) - 0x8000
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x0, -y0, -x0], y0)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y0, x0, -y0], -x0)
    z = residual << 2

    for i in range(ROTATOR_ITERATIONS):
        up = z >= 0
        x, y, z = (np.where(up, x - (y >> i), x + (y >> i)),
                   np.where(up, y + (x >> i), y - (x >> i)),
                   np.where(up, z - ROTATOR_ATAN[i], z + ROTATOR_ATAN[i]))
    return (x + 2) >> 2, (y + 2) >> 2


def ramp_angles(phase, step, length):
    """Top 16 bits of phase * 2^8 + step * m for m = 0 .. length - 1."""
    m = np.arange(length, dtype=np.int64)
    return (((phase << 8) + step * m) & 0xFFFFFF) >> 8


def rotate_replica(replica_i, replica_q, phase, step):
    return cordic_rotate(replica_i, replica_q, ramp_angles(phase, step, len(replica_i)))


# CORRELATOR AND CANCELLATION
def correlate(x_i, x_q, rot_i, rot_q):
    """First-half and second-half sums of x * conj(r'), each >> 12, as the partition sends them."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    product_i = x_i * rot_i + x_q * rot_q
    product_q = x_q * rot_i - x_i * rot_q
    half = len(x_i) // 2
    sums = []
    for part in (slice(0, half), slice(half, None)):
        sums.append(wrap(int(product_i[part].sum()) >> 12, 32))
        sums.append(wrap(int(product_q[part].sum()) >> 12, 32))
    return tuple(sums)                      # S1_I, S1_Q, S2_I, S2_Q


def cancel(x_i, x_q, rot_i, rot_q, amplitude):
    term_i = (rot_i * amplitude + (1 << 13)) >> 14
    term_q = (rot_q * amplitude + (1 << 13)) >> 14
    residual_i = np.clip(np.asarray(x_i, dtype=np.int64) - term_i, -32768, 32767)
    residual_q = np.clip(np.asarray(x_q, dtype=np.int64) - term_q, -32768, 32767)
    saturated = bool(np.any(residual_i != x_i - term_i) or np.any(residual_q != x_q - term_q))
    return residual_i, residual_q, saturated


def replica_energy(replica_i, replica_q):
    replica_i = np.asarray(replica_i, dtype=np.int64)
    replica_q = np.asarray(replica_q, dtype=np.int64)
    return int((replica_i * replica_i + replica_q * replica_q).sum())


# WINDOW
def ring_location(sample):
    """Bank, address and word position of a sample index."""
    ring = sample % WINDOW_SAMPLES
    return (ring >> 2) & 3, ring >> 4, ring & 3


def window_residuals(samples_i, samples_q, packets):
    """Residual stream of one beam.

    packets is a list of (offset, term_i, term_q): the cancellation terms of a
    packet, subtracted with saturation while the packet is in the window. A
    packet must end at least 4,096 samples before the stream does. Residual n
    is sample n after every cancellation that reached it, and it is sent when
    the word of sample n + 4,096 is written, so the latency is 4,096 samples.
    """
    residual_i = np.array(samples_i, dtype=np.int64)
    residual_q = np.array(samples_q, dtype=np.int64)
    for offset, term_i, term_q in packets:
        part = slice(offset, offset + len(term_i))
        residual_i[part] = np.clip(residual_i[part] - term_i, -32768, 32767)
        residual_q[part] = np.clip(residual_q[part] - term_q, -32768, 32767)
    count = max(0, (len(residual_i) // 4) * 4 - WINDOW_SAMPLES)
    sent_at = [((n >> 2) + 1024) * 4 + 3 for n in range(count)]
    return residual_i[:count], residual_q[:count], sent_at


# JOINT ESTIMATOR
def cordic_vector(x_in, y_in):
    """Vectoring CORDIC: angle in 2^-20 turns and magnitude * 4 * gain."""
    x_guard = x_in << 2
    y_guard = y_in << 2
    if x_in >= 0 and y_in >= 0:
        quadrant, x, y = 0, x_guard + y_guard, y_guard - x_guard
    elif y_in >= 0:
        quadrant, x, y = 1, y_guard - x_guard, -x_guard - y_guard
    elif x_in < 0:
        quadrant, x, y = 2, -x_guard - y_guard, x_guard - y_guard
    else:
        quadrant, x, y = 3, x_guard - y_guard, x_guard + y_guard
    z = (quadrant << (VECTOR_ANGLE_BITS - 2)) + VECTOR_ATAN[0]

    for i in range(1, VECTOR_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + VECTOR_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - VECTOR_ATAN[i]
    return z & ((1 << VECTOR_ANGLE_BITS) - 1), x


def loss_correction(angle):
    """Exact Doppler loss correction times the folded gain, 2^15 scale."""
    theta = 2 * math.pi * angle / 2 ** VECTOR_ANGLE_BITS
    ratio = theta / math.sin(theta) if theta else 1.0
    return ratio * GAIN_FOLD * 2 ** 15


def loss_table():
    """Segment start and slope of the loss correction, indexed by |half-packet angle| >> 12.

    The start value is raised by half a fraction step, so the truncated
    fraction lands on the middle of its step. Beyond a quarter turn the
    correction is held at its quarter-turn value.
    """
    segment = 1 << LOSS_SEGMENT_BITS
    quarter = 1 << (VECTOR_ANGLE_BITS - 2)
    starts, slopes = [], []
    for index in range(1 << (VECTOR_ANGLE_BITS - 1 - LOSS_SEGMENT_BITS)):
        low = min(index * segment, quarter)
        high = min((index + 1) * segment, quarter)
        slope = round(loss_correction(high) - loss_correction(low))
        starts.append(round(loss_correction(low) + slope / 2 ** (LOSS_FRACTION_BITS + 1)))
        slopes.append(slope)
    return starts, slopes


LOSS_STARTS, LOSS_SLOPES = loss_table()


def joint_estimate(mask, length, coarse_step, energy, sums):
    """Bit-exact joint estimator.

    sums holds six (S1_I, S1_Q, S2_I, S2_Q) tuples. Returns fine_step,
    cancel_step (both 24-bit two's complement codes), six phases and six
    amplitudes, and a dictionary of internal values for debugging.
    """
    masked = [(mask >> beam) & 1 for beam in range(6)]
    beams = [sums[beam] if masked[beam] else (0, 0, 0, 0) for beam in range(6)]

    # Doppler: block exponent over the masked sums
    spread = 0
    for words in beams:
        for word in words:
            spread |= ones_magnitude(word)
    shift = leading_zeros(spread, 31)
    doppler_i = 0
    doppler_q = 0
    for words in beams:
        s1_i, s1_q, s2_i, s2_q = [(word << shift) >> PRODUCT_SHIFT for word in words]
        doppler_i += s2_i * s1_i + s2_q * s1_q
        doppler_q += s2_q * s1_i - s2_i * s1_q
    half_angle, _ = cordic_vector(doppler_i >> DOPPLER_SHIFT, doppler_q >> DOPPLER_SHIFT)
    half_angle = wrap(half_angle, VECTOR_ANGLE_BITS)

    # Fine step: half-packet angle over L/2, the angle taken to 2^-16 turns
    length_shift = leading_zeros(length, 12)
    length_reciprocal = restoring_divide(25, length << length_shift, LENGTH_RECIPROCAL_BITS)
    fine_product = (half_angle >> 4) * length_reciprocal + (1 << (15 - length_shift))
    fine_step = wrap(fine_product >> (16 - length_shift), 24)
    fine_code = fine_step & 0xFFFFFF
    cancel_code = (coarse_step + fine_step) & 0xFFFFFF

    # Move-back to the first sample. The sum's angle refers to sample (L - 1) / 2
    # against the coarse ramp, so the phase at sample 0 is that angle less
    # fine * (L - 1) / 2, which is half_angle - fine / 2 when fine is exactly
    # half_angle / (L / 2). Units are 2^-25 turns.
    move_back = (half_angle << 5) - fine_step

    # Loss correction with the folded gains, and the energy reciprocal
    folded = half_angle ^ -1 if half_angle < 0 else half_angle
    index = folded >> LOSS_SEGMENT_BITS
    fraction = (folded >> (LOSS_SEGMENT_BITS - LOSS_FRACTION_BITS)) & ((1 << LOSS_FRACTION_BITS) - 1)
    correction = LOSS_STARTS[index] + ((LOSS_SLOPES[index] * fraction) >> LOSS_FRACTION_BITS)
    energy_shift = leading_zeros(energy, 32)
    # The mantissa's top bit is forced, so E = 0 reads as a tiny energy and saturates the amplitudes.
    energy_mantissa = ((energy << energy_shift) >> ENERGY_SHIFT) | (1 << 13)
    energy_reciprocal = restoring_divide(27, energy_mantissa, ENERGY_RECIPROCAL_BITS)
    factor = (energy_reciprocal * correction + (1 << (FACTOR_SHIFT - 1))) >> FACTOR_SHIFT

    # Beams: phase and amplitude of S1 + S2
    phases = []
    amplitudes = []
    for beam in range(6):
        s1_i, s1_q, s2_i, s2_q = sums[beam]
        total_i = s1_i + s2_i
        total_q = s1_q + s2_q
        total_shift = leading_zeros(ones_magnitude(total_i) | ones_magnitude(total_q), 32)
        angle, magnitude = cordic_vector((total_i << total_shift) >> SUM_SHIFT,
                                         (total_q << total_shift) >> SUM_SHIFT)
        phases.append((((angle << 5) - move_back + (1 << 8)) >> 9) & 0xFFFF)

        magnitude_shift = leading_zeros(magnitude, VECTOR_INPUT_BITS + 3)
        mantissa = (magnitude << magnitude_shift) >> MAGNITUDE_SHIFT
        scale = min(max(magnitude_shift + total_shift - energy_shift + SCALE_OFFSET, 0), 30)
        rounding = (1 << scale) >> 1
        amplitudes.append(min((mantissa * factor + rounding) >> scale, AMPLITUDE_MAX))

    internals = dict(shift=shift, doppler_i=doppler_i, doppler_q=doppler_q, half_angle=half_angle,
                     length_reciprocal=length_reciprocal, energy_reciprocal=energy_reciprocal,
                     correction=correction, factor=factor, move_back=move_back)
    return fine_code, cancel_code, phases, amplitudes, internals


# PACKET THROUGH THE PARTITION AND THE ESTIMATOR
def process_packet(windows, replica_i, replica_q, mask, coarse_step, disabled=0):
    """Estimate and cancel one packet.

    windows holds, for each of six beams, the (I, Q) samples of the packet's
    positions in that beam's window, or None. disabled holds the BEAM_DISABLE
    bits that the packet took with its descriptor. Returns the estimator
    outputs and the residuals of the masked beams that are enabled.
    """
    mask &= ~disabled & 0x3F
    length = len(replica_i)
    est_i, est_q = rotate_replica(replica_i, replica_q, 0, coarse_step)
    sums = []
    for beam in range(6):
        if (mask >> beam) & 1:
            sums.append(correlate(windows[beam][0], windows[beam][1], est_i, est_q))
        else:
            sums.append((0, 0, 0, 0))
    energy = replica_energy(replica_i, replica_q)
    fine, cancel_step, phases, amplitudes, internals = joint_estimate(mask, length, coarse_step, energy, sums)

    residuals = [None] * 6
    for beam in range(6):
        if (mask >> beam) & 1:
            rot_i, rot_q = rotate_replica(replica_i, replica_q, phases[beam], wrap(cancel_step, 24))
            residual_i, residual_q, _ = cancel(windows[beam][0], windows[beam][1], rot_i, rot_q,
                                               amplitudes[beam])
            residuals[beam] = (residual_i, residual_q)
    return dict(sums=sums, energy=energy, fine_step=fine, cancel_step=cancel_step, phases=phases,
                amplitudes=amplitudes, residuals=residuals, internals=internals)
