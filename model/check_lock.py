#!/usr/bin/env python3
"""Lock check of the tracking loops over delay and injection level."""

import argparse
import math
import sys

import numpy as np

import dsp

HOST_RMS = 4096.0
HOST_MER_DB = 35.0
BLOCKS = 3


def make_code(generator):
    code_i = generator.integers(-8, 8, dsp.CODE_CELLS)
    code_q = generator.integers(-8, 8, dsp.CODE_CELLS)
    return code_i, code_q


def received_residual(generator, code_i, code_q, offset, delay, level, phase):
    """r = y - x for one block: TxID at the true delay, level and phase plus noise."""
    k = np.arange(dsp.BLOCK_CELLS)
    code = code_i[offset:offset + dsp.BLOCK_CELLS] + 1j * code_q[offset:offset + dsp.BLOCK_CELLS]
    txid = level * code * np.exp(2j * math.pi * (phase - k * delay / dsp.CODE_CELLS))
    noise_rms = HOST_RMS * 10.0 ** (-HOST_MER_DB / 20.0)
    noise = generator.normal(0.0, noise_rms, (2, dsp.BLOCK_CELLS))
    r_i = np.rint(txid.real + noise[0]).astype(np.int64)
    r_q = np.rint(txid.imag + noise[1]).astype(np.int64)
    return r_i, r_q


def run_case(num_subbands, level_db, delay, seed):
    """Blocks from arming: frame of lock, lock-test margins at frame 2, final errors."""
    generator = np.random.default_rng(seed)
    code_i, code_q = make_code(generator)
    offset = int(generator.integers(0, 6145))
    phase = float(generator.random())
    code_power = float(np.mean(code_i[offset:offset + dsp.BLOCK_CELLS] ** 2
                               + code_q[offset:offset + dsp.BLOCK_CELLS] ** 2))
    host_power = 2.0 * HOST_RMS ** 2
    level = 0.0
    if level_db is not None:
        level = math.sqrt(host_power * 10.0 ** (level_db / 10.0) / code_power)
    cells = list(zip(code_i.tolist(), code_q.tolist()))
    energy = dsp.code_energy(cells, offset)

    state = dsp.LoopState()
    lock_frame = None
    second = None
    for block in range(1, BLOCKS + 1):
        _, _, u_i, u_q = dsp.regen_arrays(code_i, code_q, offset,
                                          state.d_hat, state.a_hat, state.phi_hat)
        r_i, r_q = received_residual(generator, code_i, code_q, offset, delay, level, phase)
        sums = dsp.correlate_arrays(r_i, r_q, u_i, u_q, num_subbands)
        measure = dsp.loop_measure(sums, energy, num_subbands)
        previous = state
        state = dsp.loop_update(state, sums, energy, num_subbands)
        if block == 2:
            second = (measure, previous)
        if lock_frame is None and state.delay_lock and state.level_lock:
            lock_frame = block

    measure, previous = second
    margins = {
        "delay": abs(measure["delta"]) / dsp.DELAY_LOCK_LIMIT,
        "level": abs(measure["level"] - previous.a_hat) / max(previous.a_hat >> dsp.LEVEL_LOCK_SHIFT, 1),
        "phase": abs(measure["centre_phase"]) / dsp.PHASE_LOCK_LIMIT,
    }
    delay_error = state.d_hat / 256.0 - delay
    level_error = state.a_hat / 64.0 / level - 1.0 if level else 0.0
    return lock_frame, margins, delay_error, level_error, level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--subbands", type=int, nargs="+", default=[2, 4, 8])
    parser.add_argument("--levels", type=float, nargs="+",
                        default=[-20.0, -25.0, -30.0, -35.0, -40.0, -45.0])
    parser.add_argument("--delay-points", type=int, default=9)
    parser.add_argument("--range-scale", type=float, default=0.75,
                        help="checked delay range as a fraction of the unambiguous range")
    parser.add_argument("--seeds", type=int, default=2)
    arguments = parser.parse_args()

    failures = 0
    cases = 0
    worst = {"delay": 0.0, "level": 0.0, "phase": 0.0}
    for num_subbands in arguments.subbands:
        width = dsp.BLOCK_CELLS // num_subbands
        delay_range = arguments.range_scale * dsp.CODE_CELLS / (2 * width)
        delays = np.linspace(-delay_range, delay_range, arguments.delay_points)
        print(f"subbands {num_subbands}: delay range +-{delay_range:.2f} samples")
        for level_index, level_db in enumerate(arguments.levels):
            for delay_index, delay in enumerate(delays):
                for seed_index in range(arguments.seeds):
                    seed = ((num_subbands * 100 + level_index) * 100 + delay_index) * 100 + seed_index
                    lock_frame, margins, delay_error, level_error, level = run_case(
                        num_subbands, level_db, float(delay), seed)
                    cases += 1
                    for key in worst:
                        worst[key] = max(worst[key], margins[key])
                    passed = lock_frame == 2
                    failures += not passed
                    print(f"  {'ok  ' if passed else 'FAIL'} level {level_db:6.1f} dB"
                          f" delay {delay:+7.3f} lock_frames {lock_frame}"
                          f" margins d {margins['delay']:.2f} a {margins['level']:.2f}"
                          f" p {margins['phase']:.2f}"
                          f" after {BLOCKS}: d err {delay_error:+.3f} a err {level_error:+.3f}",
                          flush=True)

    # check that noise alone never locks
    for num_subbands in arguments.subbands:
        quiet = 0
        for seed_index in range(20):
            lock_frame, _, _, _, _ = run_case(num_subbands, None, 0.0, 90000 + seed_index)
            cases += 1
            quiet += lock_frame is None
        failures += 20 - quiet
        print(f"subbands {num_subbands}: noise only, {quiet} of 20 cases stayed unlocked", flush=True)

    print(f"worst lock-test fraction of limit: delay {worst['delay']:.2f}"
          f" level {worst['level']:.2f} phase {worst['phase']:.2f}")
    if failures:
        print(f"LOCK CHECK FAIL: {failures} of {cases} cases missed")
        return 1
    print(f"LOCK CHECK PASS: {cases} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
