#!/usr/bin/env python3
# Spinette-MER reference model

import argparse
import os
import sys

import numpy

import dsp

BLOCK_CELLS = 2048
GROUP_CELLS = 32
GROUPS = BLOCK_CELLS // GROUP_CELLS
RECORD_WORDS = 8 + 4 * GROUPS
CODE_CELLS = 8192
CORE_NS = 12.056
FWD_NS = 18.084
TIMING_MARGIN_NS = 2000.0
TIMEOUT_CORE_CYCLES = 192
ERROR_MIN = -65536
ERROR_MAX = 65535
MASK32 = 0xFFFFFFFF
MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(MODEL_DIR)
CASES_DIR = os.path.join(ROOT_DIR, "tests", "cases")

PARAM_OFFSET = 0
PARAM_CELL_LINES = 1
PARAM_REF_LINES = 2
PARAM_RECORD_WORDS = 3
PARAM_LOCK_FRAME = 4

# Sub-band count of the design's top
NUM_SUBBANDS = 2
PARAM_CELL_START = 5
PARAM_REF_START = 6
PARAM_FRAMES = 7


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_code(words):
    cells = []
    for word in words:
        for j in range(4):
            byte = (word >> (8 * j)) & 0xFF
            cells.append((signed(byte >> 4, 4), signed(byte, 4)))
    return cells


def load_case(folder):
    params = read_hex(os.path.join(folder, "params.hex"))
    cells = read_hex(os.path.join(folder, "cells.hex"))
    ref = read_hex(os.path.join(folder, "ref.hex"))
    code = unpack_code(read_hex(os.path.join(folder, "code.hex")))
    if len(cells) != params[PARAM_CELL_LINES] or len(ref) != params[PARAM_REF_LINES]:
        raise ValueError(f"{folder}: line counts disagree with params.hex")
    if len(code) != CODE_CELLS:
        raise ValueError(f"{folder}: code.hex does not hold {CODE_CELLS} cells")
    return {"name": os.path.basename(folder.rstrip("/")), "params": params, "cells": cells, "ref": ref, "code": code}


def exciter_stream(ref_lines, start_cycle):
    # Offer cell j one cycle after cell j-1 plus its gap, and ref_ready is always high
    times = []
    firsts = []
    data = []
    cycle = start_cycle - 1
    for line in ref_lines:
        cycle += 1 + (line >> 36)
        times.append(cycle * CORE_NS)
        firsts.append((line >> 32) & 1)
        data.append((signed(line >> 16, 16), signed(line, 16)))
    return times, firsts, data


def cell_stream(cell_lines, start_cycle):
    # Start cell j two fwd_clk cycles after cell j-1 plus its gap
    times = []
    txid_markers = []
    data = []
    cycle = start_cycle - 2
    for line in cell_lines:
        cycle += 2 + (line >> 40)
        times.append(cycle * FWD_NS)
        txid_markers.append((line >> 33) & 1)
        data.append((signed(line >> 16, 16), signed(line, 16)))
    return times, txid_markers, data


def pair_blocks(case):
    """Return one entry per frame: reference block, received block and timing margins."""
    params = case["params"]
    offset = params[PARAM_OFFSET]
    ref_times, ref_firsts, ref_data = exciter_stream(case["ref"], params[PARAM_REF_START])
    cell_times, txid_markers, cell_data = cell_stream(case["cells"], params[PARAM_CELL_START])
    marker_indices = [i for i, marker in enumerate(txid_markers) if marker]
    first_indices = [i for i, first in enumerate(ref_firsts) if first]

    frames = []
    closed_ns = -1.0
    for first in first_indices:
        # Skip a ref_first that arrives while the previous received block is open
        if ref_times[first] < closed_ns:
            continue
        if first + offset + BLOCK_CELLS > len(ref_data):
            raise ValueError(f"{case['name']}: exciter stream ends inside a block")
        x = ref_data[first + offset:first + offset + BLOCK_CELLS]

        # Open the received block at the next TxID marker
        later = [i for i in marker_indices if cell_times[i] > ref_times[first]]
        if not later:
            break
        marker = later[0]
        if marker + offset + BLOCK_CELLS > len(cell_data):
            raise ValueError(f"{case['name']}: cell stream ends inside a block")
        y = cell_data[marker + offset:marker + offset + BLOCK_CELLS]
        last = marker + offset + BLOCK_CELLS - 1
        closed_ns = cell_times[last] + 2 * FWD_NS

        # Check that no cell gap inside the open block reaches the timeout
        widest = max(cell_times[i + 1] - cell_times[i] for i in range(marker, last))
        if widest >= TIMEOUT_CORE_CYCLES * CORE_NS:
            raise ValueError(f"{case['name']}: cell gap of {widest:.0f} ns inside a block")
        frames.append({
            "x": x,
            "y": y,
            "ref_first_ns": ref_times[first],
            "marker_ns": cell_times[marker],
            "closed_ns": closed_ns,
        })

    # Check the timing rule on both sides of every block
    for index, frame in enumerate(frames):
        lead = frame["marker_ns"] - frame["ref_first_ns"]
        if lead < TIMING_MARGIN_NS:
            raise ValueError(f"{case['name']}: frame {index + 1} marker only {lead:.0f} ns after ref_first")
        if index + 1 < len(frames):
            gap = frames[index + 1]["ref_first_ns"] - frame["closed_ns"]
            if gap < TIMING_MARGIN_NS:
                raise ValueError(f"{case['name']}: frame {index + 2} ref_first only {gap:.0f} ns after block end")
    return frames


def measure_block(x, y, code, offset, state, subtract, num_subbands):
    regen = dsp.regen_block(code, offset, state.d_hat, state.a_hat, state.phi_hat)
    energy = dsp.code_energy(code, offset)
    x_cells = numpy.array(x, dtype=numpy.int64)
    y_cells = numpy.array(y, dtype=numpy.int64)
    regen_cells = numpy.array(regen, dtype=numpy.int64)
    s_cells = regen_cells[:, 0:2]
    u_cells = regen_cells[:, 2:4]

    # Form residual and saturated error
    residual = y_cells - x_cells
    if subtract:
        error = numpy.clip(residual - s_cells, ERROR_MIN, ERROR_MAX)
    else:
        error = residual

    # Sum powers per group
    error_power = (error * error).sum(axis=1)
    reference_power = (x_cells * x_cells).sum(axis=1)
    error_groups = [int(v) for v in error_power.reshape(GROUPS, GROUP_CELLS).sum(axis=1)]
    reference_groups = [int(v) for v in reference_power.reshape(GROUPS, GROUP_CELLS).sum(axis=1)]

    # Correlate and update the loops
    r_list = [(int(i), int(q)) for i, q in residual]
    u_list = [(int(i), int(q)) for i, q in u_cells]
    sums = dsp.correlate(r_list, u_list, num_subbands)
    new_state = dsp.loop_update(state, sums, energy, num_subbands)
    return error_groups, reference_groups, new_state


def record_words(sequence, overrun, subtract, state, error_groups, reference_groups):
    flags = (overrun << 3) | (int(bool(state.level_lock)) << 2) | (int(bool(state.delay_lock)) << 1) | int(subtract)
    error_total = sum(error_groups)
    reference_total = sum(reference_groups)
    words = [
        ((sequence & 0xFFFF) << 16) | flags,
        error_total & MASK32,
        error_total >> 32,
        reference_total & MASK32,
        reference_total >> 32,
        state.d_hat & MASK32,
        state.a_hat,
        state.phi_hat,
    ]
    for g in range(GROUPS):
        words += [error_groups[g] & MASK32, error_groups[g] >> 32, reference_groups[g] & MASK32, reference_groups[g] >> 32]
    return words


def compute_records(case, num_subbands=NUM_SUBBANDS, aborted=(), overrun=(), rearm=()):
    """Records of a case. Frames are numbered from 1 in exciter order.

    aborted: frames whose open block is aborted (loop state kept, no sequence number used).
    overrun: frames skipped because the group-table half was still pending.
    rearm: frames before which the measurement is disarmed and armed again.
    """
    offset = case["params"][PARAM_OFFSET]
    state = dsp.LoopState()
    sequence = 0
    overrun_pending = 0
    records = []
    for number, frame in enumerate(pair_blocks(case), start=1):
        if number in rearm:
            state = dsp.LoopState()
            sequence = 0
            overrun_pending = 0
        if number in overrun:
            overrun_pending = 1
            continue
        subtract = int(bool(state.delay_lock and state.level_lock))
        error_groups, reference_groups, state_after = measure_block(
            frame["x"], frame["y"], case["code"], offset, state, subtract, num_subbands)
        if number in aborted:
            continue
        sequence += 1
        state = state_after
        records.append(record_words(sequence, overrun_pending, subtract, state, error_groups, reference_groups))
        overrun_pending = 0
    return records


def record_lines(records):
    lines = []
    for words in records:
        for index, word in enumerate(words):
            last = int(index == RECORD_WORDS - 1)
            lines.append(f"{(last << 32) | word:09x}")
    return lines


def split_records(lines):
    words = [value & MASK32 for value in lines]
    lasts = [(value >> 32) & 1 for value in lines]
    if len(words) % RECORD_WORDS:
        raise ValueError(f"{len(words)} words is not a whole number of records")
    for index, last in enumerate(lasts):
        if last != int(index % RECORD_WORDS == RECORD_WORDS - 1):
            raise ValueError(f"res_last wrong at word {index}")
    return [words[i:i + RECORD_WORDS] for i in range(0, len(words), RECORD_WORDS)]


def record_mer_db(words):
    error_total = words[1] | (words[2] << 32)
    reference_total = words[3] | (words[4] << 32)
    if error_total == 0:
        return float("inf")
    return 10 * numpy.log10(reference_total / error_total)


def lock_frame(records):
    for words in records:
        if (words[0] >> 1) & 3 == 3:
            return words[0] >> 16
    return 0


def describe(records):
    parts = []
    for words in records:
        subtract = "on" if words[0] & 1 else "off"
        parts.append(f"#{words[0] >> 16} {record_mer_db(words):.2f} dB (sub {subtract})")
    return ", ".join(parts)


def compare(expected, actual):
    """Return a list of mismatch descriptions, empty when equal."""
    misses = []
    if len(expected) != len(actual):
        misses.append(f"{len(actual)} records, expected {len(expected)}")
    for r, (want, got) in enumerate(zip(expected, actual)):
        for w, (a, b) in enumerate(zip(want, got)):
            if a != b:
                misses.append(f"record {r + 1} word {w}: {b:08x}, expected {a:08x}")
    return misses


def selftest_case(case_name, expect_path, num_subbands):
    folder = os.path.join(CASES_DIR, case_name)
    print(f"selftest: recomputing {case_name} from {os.path.relpath(folder, ROOT_DIR)}")
    case = load_case(folder)
    checks = [(expect_path or os.path.join(folder, "records.hex"), set())]
    if os.path.exists(os.path.join(folder, "records_skip1.hex")) and not expect_path:
        checks.append((os.path.join(folder, "records_skip1.hex"), {1}))

    misses = []
    for path, aborted in checks:
        records = compute_records(case, num_subbands, aborted)
        expected = split_records(read_hex(path))
        print(f"selftest: {os.path.basename(path)}: {len(records)} records computed, {len(expected)} expected")
        print(f"selftest: MER {describe(records)}")
        misses += compare(expected, records)
        if not aborted:
            lock = lock_frame(records)
            print(f"selftest: lock frame {lock}, params say {case['params'][PARAM_LOCK_FRAME]}")
            if lock != case["params"][PARAM_LOCK_FRAME]:
                misses.append("lock frame disagrees with params.hex")
            if len(expected) * RECORD_WORDS != case["params"][PARAM_RECORD_WORDS]:
                misses.append("record word count disagrees with params.hex")
    for miss in misses[:10]:
        print(f"selftest: MISMATCH {miss}")
    print(f"selftest: {case_name} {'FAIL' if misses else 'PASS'}")
    return len(misses)


def selftest(case_name, expect_path, num_subbands):
    names = [case_name] if case_name else sorted(
        name for name in os.listdir(CASES_DIR) if os.path.exists(os.path.join(CASES_DIR, name, "params.hex")))
    if not names:
        print("selftest: FAIL, no cases found")
        return 1
    failed = [name for name in names if selftest_case(name, expect_path, num_subbands)]
    print(f"selftest: FAIL ({', '.join(failed)})" if failed else f"selftest: PASS ({len(names)} cases)")
    return 1 if failed else 0


def frame_list(text):
    return {int(item) for item in text.split(",") if item} if text else set()


def main():
    parser = argparse.ArgumentParser(description="Spinette-MER reference model")
    parser.add_argument("case", nargs="?", help="case name under tests/cases or a folder")
    parser.add_argument("--subbands", type=int, default=NUM_SUBBANDS, choices=(2, 4, 8))
    parser.add_argument("--skip", type=int, default=0, help="abort the blocks of the first N frames")
    parser.add_argument("--abort", default="", help="comma-separated frames whose block is aborted")
    parser.add_argument("--overrun", default="", help="comma-separated frames skipped for overrun")
    parser.add_argument("--rearm", default="", help="comma-separated frames before which the measurement is re-armed")
    parser.add_argument("--output", help="write records here in records.hex format")
    parser.add_argument("--selftest", action="store_true", help="recompute the case and compare with its records")
    parser.add_argument("--expect", help="records file to compare against in selftest")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.case, args.expect, args.subbands)

    if not args.case:
        parser.error("a case is needed")
    folder = args.case if os.path.isdir(args.case) else os.path.join(CASES_DIR, args.case)
    case = load_case(folder)
    aborted = frame_list(args.abort) | set(range(1, args.skip + 1))
    records = compute_records(case, args.subbands, aborted, frame_list(args.overrun), frame_list(args.rearm))
    print(f"{case['name']}: {len(records)} records, lock frame {lock_frame(records)}")
    print(f"{case['name']}: MER {describe(records)}")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(record_lines(records)) + "\n")
        print(f"{case['name']}: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
