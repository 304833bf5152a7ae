"""Bit-exact model of the TxID regenerator, sub-band correlators and loop engine."""

from dataclasses import dataclass, replace

import numpy as np

BLOCK_CELLS = 2048
CODE_CELLS = 8192

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1

# Regenerator CORDIC: 18-bit angle (2^-18 turn), x and y in half units
REGEN_ITERATIONS = 14
REGEN_START = 39797
REGEN_ARCTAN = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                163, 81, 41, 20, 10, 5)

# Loop engine CORDIC: 24-bit angle (2^-24 turn), 20-bit x and y
LOOP_ITERATIONS = 16
LOOP_GUARD_BITS = 2
LOOP_ARCTAN = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
               10430, 5215, 2608, 1304, 652, 326, 163, 81)

NORMAL_BITS = 16

# Level gain 2^19 / (8 * K^2 * sinc(i / 128)), K the gain of 16 iterations
LEVEL_GAIN = (24167, 24169, 24177, 24189, 24206, 24228, 24254, 24286,
              24323, 24364, 24411, 24463, 24520, 24582, 24649, 24721,
              24799, 24883, 24971, 25065, 25165, 25271, 25382, 25500,
              25623, 25753, 25888, 26031, 26179, 26335, 26497, 26666,
              26843, 27026, 27218, 27416, 27623, 27838, 28062, 28294,
              28535, 28785, 29044, 29313, 29593, 29882, 30182, 30494,
              30817, 31151, 31498, 31858, 32231, 32618, 33019, 33435,
              33867, 34314, 34779, 35261, 35761, 36280, 36819, 37379,
              37961)
LEVEL_GAIN_SHIFT = 19

LEVEL_MINIMUM = 128
DELAY_LOCK_LIMIT = 256
PHASE_LOCK_LIMIT = 1 << 20
LEVEL_LOCK_SHIFT = 1
CODE_ENERGY_MAX = (1 << 18) - 1


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cell_phase(k, d_hat, phi_hat):
    step = (-8 * d_hat) & PHASE_MASK
    return (phi_hat + k * step) & PHASE_MASK


def rotator(theta):
    """Unit rotator of a 24-bit phase, about 32768 * (cos, sin)."""
    angle = theta >> 6
    quadrant = angle >> 16
    z = angle & 0xFFFF
    x, y = ((REGEN_START, 0), (0, REGEN_START),
            (-REGEN_START, 0), (0, -REGEN_START))[quadrant]
    for i in range(REGEN_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - REGEN_ARCTAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + REGEN_ARCTAN[i]
    return x >> 1, y >> 1


def _rotator_array(theta):
    angle = theta >> 6
    quadrant = angle >> 16
    z = angle & 0xFFFF
    x = np.select([quadrant == 0, quadrant == 2], [REGEN_START, -REGEN_START], 0)
    y = np.select([quadrant == 1, quadrant == 3], [REGEN_START, -REGEN_START], 0)
    x = x.astype(np.int64)
    y = y.astype(np.int64)
    for i in range(REGEN_ITERATIONS):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x = np.where(up, x - y_shift, x + y_shift)
        y = np.where(up, y + x_shift, y - x_shift)
        z = np.where(up, z - REGEN_ARCTAN[i], z + REGEN_ARCTAN[i])
    return x >> 1, y >> 1


def regen_arrays(code_i, code_q, offset, d_hat, a_hat, phi_hat):
    """Vector form of regen_block on numpy arrays of the 8192 code cells."""
    k = np.arange(BLOCK_CELLS, dtype=np.int64)
    step = (-8 * d_hat) & PHASE_MASK
    theta = (phi_hat + k * step) & PHASE_MASK
    rotate_i, rotate_q = _rotator_array(theta)
    ci = np.asarray(code_i, dtype=np.int64)[offset:offset + BLOCK_CELLS]
    cq = np.asarray(code_q, dtype=np.int64)[offset:offset + BLOCK_CELLS]
    full_i = rotate_i * ci - rotate_q * cq
    full_q = rotate_i * cq + rotate_q * ci
    u_i = (full_i + 512) >> 10
    u_q = (full_q + 512) >> 10
    s_i = (a_hat * full_i + (1 << 20)) >> 21
    s_q = (a_hat * full_q + (1 << 20)) >> 21
    return s_i, s_q, u_i, u_q


def regen_block(code_cells, offset, d_hat, a_hat, phi_hat):
    """Regenerated cells s and unit references u of one block."""
    result = []
    step = (-8 * d_hat) & PHASE_MASK
    theta = phi_hat & PHASE_MASK
    for k in range(BLOCK_CELLS):
        rotate_i, rotate_q = rotator(theta)
        ci, cq = code_cells[offset + k]
        full_i = rotate_i * ci - rotate_q * cq
        full_q = rotate_i * cq + rotate_q * ci
        u_i = (full_i + 512) >> 10
        u_q = (full_q + 512) >> 10
        s_i = (a_hat * full_i + (1 << 20)) >> 21
        s_q = (a_hat * full_q + (1 << 20)) >> 21
        assert -512 <= u_i < 512 and -512 <= u_q < 512
        assert -32768 <= s_i < 32768 and -32768 <= s_q < 32768
        result.append((s_i, s_q, u_i, u_q))
        theta = (theta + step) & PHASE_MASK
    return result


def code_energy(code_cells, offset):
    total = sum(ci * ci + cq * cq for ci, cq in code_cells[offset:offset + BLOCK_CELLS])
    return min(total, CODE_ENERGY_MAX)


def correlate(r, u, num_subbands):
    """Sub-band sums of r * conj(u)."""
    width = BLOCK_CELLS // num_subbands
    sums = []
    for band in range(num_subbands):
        real = 0
        imag = 0
        for k in range(band * width, (band + 1) * width):
            r_i, r_q = r[k]
            u_i, u_q = u[k]
            real += r_i * u_i + r_q * u_q
            imag += r_q * u_i - r_i * u_q
        sums.append((real, imag))
    return sums


def correlate_arrays(r_i, r_q, u_i, u_q, num_subbands):
    real = (r_i * u_i + r_q * u_q).reshape(num_subbands, -1).sum(axis=1)
    imag = (r_q * u_i - r_i * u_q).reshape(num_subbands, -1).sum(axis=1)
    return [(int(a), int(b)) for a, b in zip(real, imag)]


def signed_bits(value):
    """Bits of the shortest two's complement form of value."""
    return (value if value >= 0 else ~value).bit_length() + 1


def normal_shift(values):
    return max(0, max(signed_bits(v) for v in values) - NORMAL_BITS)


def vector(x_in, y_in):
    """Vectoring CORDIC on 16-bit inputs: (magnitude, signed 24-bit angle)."""
    x = x_in << LOOP_GUARD_BITS
    y = y_in << LOOP_GUARD_BITS
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 23
    for i in range(LOOP_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + LOOP_ARCTAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - LOOP_ARCTAN[i]
    assert 0 <= x < (1 << 19)
    return x, _signed(z, PHASE_BITS)


def rotate(x_in, y_in, angle):
    """Rotation CORDIC of a 16-bit vector by a 24-bit angle, gain K and 2^2."""
    x = x_in << LOOP_GUARD_BITS
    y = y_in << LOOP_GUARD_BITS
    z = _signed(angle, PHASE_BITS)
    if z >= (1 << 22) or z < -(1 << 22):
        x, y, z = -x, -y, _signed(z + (1 << 23), PHASE_BITS)
    for i in range(LOOP_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - LOOP_ARCTAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + LOOP_ARCTAN[i]
    assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    return x, y


def divide_level(product, shift, energy):
    """floor(product * 2^shift / (energy * 2^19)), saturated to 16 bits."""
    if energy == 0:
        return 0
    numerator = (product << shift) >> LEVEL_GAIN_SHIFT
    return min(numerator // energy, 0xFFFF)


def loop_measure(sums, energy, num_subbands):
    """Measurements of one block: delta (Q8), level (Q10.6), centre and cell-0 phase."""
    log_subbands = num_subbands.bit_length() - 1
    assert num_subbands in (2, 4, 8)

    # normalise the sub-band sums
    components = [v for pair in sums for v in pair]
    shift = normal_shift(components)
    bands = [(re >> shift, im >> shift) for re, im in sums]

    # phase step between neighbouring sub-bands
    step_re = 0
    step_im = 0
    for band in range(num_subbands - 1):
        a_re, a_im = bands[band + 1]
        b_re, b_im = bands[band]
        step_re += a_re * b_re + a_im * b_im
        step_im += a_im * b_re - a_re * b_im
    step_shift = normal_shift([step_re, step_im])
    _, alpha = vector(step_re >> step_shift, step_im >> step_shift)

    # residual delay in Q8
    alpha_shift = 14 - log_subbands
    delta = -((alpha + (1 << (alpha_shift - 1))) >> alpha_shift)

    # derotate each sub-band to the block centre and sum
    angle_unit = delta << (13 - log_subbands)
    total_re = 0
    total_im = 0
    for band in range(num_subbands):
        angle = ((2 * band + 1 - num_subbands) * angle_unit) & PHASE_MASK
        x, y = rotate(bands[band][0], bands[band][1], angle)
        total_re += x
        total_im += y
    total_shift = normal_shift([total_re, total_im])
    magnitude, centre_phase = vector(total_re >> total_shift, total_im >> total_shift)

    # level from the magnitude, in-band loss and code energy
    gain_index = (abs(alpha) + (1 << 16)) >> 17
    product = magnitude * LEVEL_GAIN[gain_index]
    level = divide_level(product, shift + total_shift, energy)

    # phase at block cell 0
    cell0_phase = _signed(centre_phase + (delta << 13), PHASE_BITS)

    return {
        "shift": shift,
        "step": (step_re, step_im),
        "step_shift": step_shift,
        "alpha": alpha,
        "delta": delta,
        "total": (total_re, total_im),
        "total_shift": total_shift,
        "magnitude": magnitude,
        "centre_phase": centre_phase,
        "gain_index": gain_index,
        "level": level,
        "cell0_phase": cell0_phase,
    }


@dataclass(frozen=True)
class LoopState:
    d_hat: int = 0
    a_hat: int = 0
    phi_hat: int = 0
    delay_lock: int = 0
    level_lock: int = 0
    acquire: int = 1


def loop_update(state, sums, code_energy, num_subbands):
    """Loop state after one block; state is not changed."""
    measure = loop_measure(sums, code_energy, num_subbands)
    delta = measure["delta"]
    level = measure["level"]
    phase = measure["cell0_phase"]

    # weak block: keep the loop state, drop both locks and restart acquisition
    if level < LEVEL_MINIMUM:
        return replace(state, delay_lock=0, level_lock=0, acquire=1)

    # lock detectors from the second block on
    delay_lock = state.delay_lock
    level_lock = state.level_lock
    if not state.acquire and not (delay_lock and level_lock):
        delay_lock = int(abs(delta) < DELAY_LOCK_LIMIT)
        level_error = abs(level - state.a_hat)
        level_lock = int(level_error < (state.a_hat >> LEVEL_LOCK_SHIFT)
                         and abs(measure["centre_phase"]) < PHASE_LOCK_LIMIT)

    # gains: 1 on acquisition, then 1/2, 1/4, 1/2
    if state.acquire:
        delay_step = delta
        level_step = level - state.a_hat
        phase_step = phase
    else:
        delay_step = delta >> 1
        level_step = (level - state.a_hat) >> 2
        phase_step = phase >> 1

    d_hat = max(-32768, min(32767, state.d_hat + delay_step))
    a_hat = state.a_hat + level_step
    phi_hat = (state.phi_hat + phase_step) & PHASE_MASK
    return LoopState(d_hat, a_hat, phi_hat, delay_lock, level_lock, 0)
