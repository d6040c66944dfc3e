#!/usr/bin/env python3
import argparse
import pathlib
import sys
import time

import numpy as np

import gen_cases
import ldpc_model as model

# NOISE TEST POINT
NOISE_EBN0 = 4.0
NOISE_FRAMES = 40
NOISE_FRAME_LEN = 64
ZEROS_EBN0 = 1.5

failures = []


def check(condition, message):
    status = "ok  " if condition else "FAIL"
    print(f"test_model: {status} {message}")
    if not condition:
        failures.append(message)


# ARITHMETIC

def scalar_check_node(q, offset):
    magnitude = [abs(value) for value in q]
    index = magnitude.index(min(magnitude))
    min1 = magnitude[index]
    min2 = min(m for k, m in enumerate(magnitude) if k != index)
    out = []
    for k in range(6):
        size = max((min2 if k == index else min1) - offset, 0)
        negatives = sum(1 for other in range(6) if other != k and q[other] < 0)
        out.append(-size if size and negatives % 2 else size)
    return out


def test_arithmetic():
    rng = np.random.default_rng(11)
    q = np.concatenate([rng.integers(-7, 8, size=(6, 3000)), rng.integers(-2, 3, size=(6, 3000))], axis=1)
    matched = True
    for offset in range(8):
        vector = model.check_node(q, offset)
        matched &= all(list(vector[:, n]) == scalar_check_node(list(q[:, n]), offset) for n in range(q.shape[1]))
    check(matched, "check node equals a scalar reading of offset min-sum (6000 inputs, OFFSET 0 to 7)")

    llr = np.arange(-32, 32)
    matched = all(list(model.entry_quantize(llr, scale)) == [max(-7, min(7, (x * scale + 4) // 8)) for x in llr]
                  for scale in range(16))
    check(matched, "entry quantization for every 6-bit LLR and LLR_SCALE")


# ENCODER

def test_encoder():
    rng = np.random.default_rng(21)
    for name, shifts in (("default", model.DEFAULT_SHIFTS), ("shift test", gen_cases.shift_test_table()),
                         ("adversarial", gen_cases.adversarial_table())):
        config = model.Configuration(shifts, frame_len=20)
        information = rng.integers(0, 2, size=(20, model.UNIT_SIZE), dtype=np.uint8)
        code = model.encode_frame(information, config)
        check(model.unsatisfied_checks(code, config) == 0 and np.array_equal(code[:, model.TYPE_A], information),
              f"{name} table: codeword is systematic and satisfies rows 0 to 19")

    # noiseless frame
    config = model.Configuration(frame_len=16)
    information = rng.integers(0, 2, size=(16, model.UNIT_SIZE), dtype=np.uint8)
    information[-model.TERMINATION_UNITS:] = 0
    code = model.encode_frame(information, config)
    frame = model.Frame(model.quantize_llr(1.0 - 2.0 * code), config)
    result = model.decode_frames([frame])[0]
    payload = np.stack([model.payload_words(bits) for bits in information[:-model.TERMINATION_UNITS]])
    check(np.array_equal(result.bits, code) and np.array_equal(result.payload, payload) and result.unsat == 0,
          "noiseless frame decodes to its codeword and payload")


# 4-CYCLES

def brute_force_four_cycles(shifts, length=24):
    """Pairs of checks of a frame of length units that share more than one variable."""
    config = model.Configuration(shifts, frame_len=length)
    checks = []
    for t in range(length):
        positions = model.row_positions(config, t % model.PHASES)
        for v in (model.TYPE_A, model.TYPE_B):
            for d in range(model.DELAYS):
                if t - d >= 0:
                    check_id = t * model.UNIT_SIZE + np.arange(model.UNIT_SIZE)
                    variable = ((t - d) * 2 + v) * model.UNIT_SIZE + positions[v, d]
                    checks.append(np.stack([variable, check_id], axis=1))
    edges = np.concatenate(checks)
    edges = edges[np.lexsort((edges[:, 1], edges[:, 0]))]

    # pairs of checks that meet at a variable, which has at most three
    pairs = []
    for step in (1, 2):
        same = edges[:-step, 0] == edges[step:, 0]
        pairs.append(np.stack([edges[:-step, 1][same], edges[step:, 1][same]], axis=1))
    pairs = np.concatenate(pairs)
    _, counts = np.unique(pairs, axis=0, return_counts=True)
    return int(np.sum(counts > 1))


def test_four_cycles(shifts, name):
    found = brute_force_four_cycles(shifts)
    check(found == 0, f"{name} table: no two checks of a 24-unit frame share two variables ({found} pairs do)")
    check(bool(model.four_cycles(shifts)) == bool(found), f"{name} table: model's 4-cycle search agrees")


# PROCESSOR

def direct_iteration(stream):
    """One iteration computed row by row over the whole stream, without the window."""
    count = len(stream)
    q_in = np.stack([np.swapaxes(unit.q, 0, 1) for unit in stream])   # [n][v][d]
    r = np.zeros_like(q_in)
    config, start = model.Configuration(), 0
    for row in range(count):
        if stream[row].sof:
            config, start = stream[row].config, row
        positions = model.row_positions(config, (row - start) % model.PHASES)
        q = np.zeros((2, model.DELAYS, model.UNIT_SIZE), dtype=np.int64)
        for v in (model.TYPE_A, model.TYPE_B):
            for d in range(model.DELAYS):
                if row - d >= 0:
                    q[v, d] = q_in[row - d, v, d, positions[v, d]]
        messages = model.check_node(q.reshape(6, -1), config.offset).reshape(q.shape)
        for v in (model.TYPE_A, model.TYPE_B):
            for d in range(model.DELAYS):
                if row - d >= 0:
                    r[row - d, v, d, positions[v, d]] = messages[v, d]

    # rows before a frame's row 0 do not reach the two units ahead of it
    for start in (n for n in range(count) if stream[n].sof):
        for u, rows in ((start - 2, (0, 1)), (start - 1, (0,))):
            if u >= 0:
                r[u, :, rows] = 0
    return [model.variable_node(stream[u].ch, np.swapaxes(r[u], 0, 1)) for u in range(count - 3)]


def test_processor():
    rng = np.random.default_rng(22)
    configs = [model.Configuration(frame_len=12),
               model.Configuration(gen_cases.shift_test_table(), offset=2, frame_len=9)]
    frames = [model.random_frame(rng, config, 3.0)[0] for config in configs]
    stream = model.entry_stream(frames)

    # three more zero units ahead of the second frame make its rows -1 and -2 active
    second = [n for n, unit in enumerate(stream) if unit.sof][1]
    stream[second:second] = [model.zero_unit() for _ in range(3)]

    matched = True
    for _ in range(model.CHAIN_LENGTH):
        handed = model.run_processor(stream)
        direct = direct_iteration(stream)
        matched &= len(handed) == len(direct) == len(stream) - 3
        matched &= all(np.array_equal(unit.q, q) for unit, q in zip(handed, direct))
        stream = handed
    check(matched, "window processor equals the row-by-row iteration on all 8 processors")


# NOISE

def noise_run(ebn0, seed):
    rng = np.random.default_rng(seed)
    config = model.Configuration(frame_len=NOISE_FRAME_LEN)
    frames, codes = [], []
    for _ in range(NOISE_FRAMES):
        frame, code = model.random_frame(rng, config, ebn0)
        frames.append(frame)
        codes.append(code)
    results = model.decode_frames(frames)

    raw = sum(int(np.sum((frame.llr < 0) != code)) for frame, code in zip(frames, codes))
    errors = np.sum([np.sum(result.bits[:, model.TYPE_A] != code[:, model.TYPE_A], axis=1)
                     for result, code in zip(results, codes)], axis=0)
    unsat = [result.unsat for result in results]
    bits = sum(code.size for code in codes)
    return raw / bits, errors, unsat


def test_noise():
    payload_bits = NOISE_FRAMES * (NOISE_FRAME_LEN - model.TERMINATION_UNITS) * model.UNIT_SIZE
    raw, errors, unsat = noise_run(NOISE_EBN0, 31)
    payload_errors = int(errors[:-model.TERMINATION_UNITS].sum())
    print(f"test_model: {NOISE_EBN0} dB, {NOISE_FRAMES} frames of {NOISE_FRAME_LEN} units: "
          f"raw BER {raw:.4f}, payload errors {payload_errors} of {payload_bits}, LAST_UNSAT total {sum(unsat)}")
    check(raw > 0.05 and payload_errors == 0, f"{NOISE_EBN0} dB: every payload bit is corrected")


# FRAME INDEPENDENCE

def test_independence():
    rng = np.random.default_rng(41)
    long_frames = model.Configuration(frame_len=20)
    other = model.Configuration(gen_cases.shift_test_table(), offset=2, llr_scale=5, frame_len=7)
    frames = [model.random_frame(rng, long_frames, 3.0)[0],
              model.random_frame(rng, other, 3.0)[0],
              model.random_frame(rng, long_frames, 3.0, streamed=5)[0],
              model.random_frame(rng, other, 3.0)[0],
              model.random_frame(rng, long_frames, 3.0)[0]]
    alone = [model.decode_frames([frame])[0] for frame in frames]

    for pauses, name in (((), "back to back"), ((1, 2), "with pauses")):
        together = model.decode_frames(frames, pause_after=pauses)
        same = all(np.array_equal(a.bits, b.bits) and a.unsat == b.unsat for a, b in zip(alone, together))
        check(same, f"five frames in one stream ({name}) decode as they do one at a time")
    check(any(result.unsat for result in alone), "the independence test frames carry residual errors")


# ZERO UNITS AHEAD OF A FRAME

def decode_after_zeros(frame, zeros, ignore_rows_before_frame):
    stream = [model.closing_unit()] + [model.zero_unit() for _ in range(zeros)]
    stream += model.entry_stream([frame])[3:]
    out, _ = model.run_chain(stream, ignore_rows_before_frame=ignore_rows_before_frame)
    return model.exit_frames(out)[0]


def test_zero_units():
    rng = np.random.default_rng(51)
    frame = model.random_frame(rng, model.Configuration(frame_len=24), ZEROS_EBN0)[0]
    reference = model.decode_frames([frame])[0]

    two = decode_after_zeros(frame, 2, True)
    five = decode_after_zeros(frame, 5, True)
    same = all(np.array_equal(result.bits, reference.bits) and result.unsat == reference.unsat
               for result in (two, five))
    check(same and reference.unsat > 0,
          f"{ZEROS_EBN0} dB: a frame with residual errors decodes the same after X Z Z and after X Z Z Z Z Z")

    # the same test must fail when the rows before row 0 still count
    two = decode_after_zeros(frame, 2, False)
    five = decode_after_zeros(frame, 5, False)
    errors = int(np.sum(two.bits != five.bits))
    check(errors > 0, f"{ZEROS_EBN0} dB: without the rule on rows before row 0 the two decodings differ "
                      f"in {errors} bits")


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def unpack_lanes(word, bits):
    values = [(word >> (bits * lane)) & ((1 << bits) - 1) for lane in range(model.LANES)]
    return [value - (1 << bits) if value >> (bits - 1) else value for value in values]


def read_configs(path):
    words = read_hex(path)
    if not words or len(words) % model.CONFIG_WORDS:
        raise ValueError(f"{path}: {len(words)} lines is not a multiple of {model.CONFIG_WORDS}")
    return [model.Configuration.from_broadcast_words(words[n:n + model.CONFIG_WORDS])
            for n in range(0, len(words), model.CONFIG_WORDS)]


def replay_top_case(folder):
    configs = read_configs(folder / "cfg.hex")
    meta = read_hex(folder / "meta.hex")
    beats = read_hex(folder / "llr.hex")
    frames = []
    position = 0
    for number in range(meta[0]):
        length, streamed, index = meta[1 + 3 * number:4 + 3 * number]
        llr = np.zeros((length, 2, model.UNIT_SIZE), dtype=np.int64)
        for t in range(streamed):
            for beat in range(2 * model.WORDS):
                word, v = divmod(beat, 2)
                llr[t, v, word * model.LANES:(word + 1) * model.LANES] = unpack_lanes(beats[position], 6)
                position += 1
        if streamed < length:
            position += model.WORDS
        frames.append(model.Frame(llr, configs[index], streamed if streamed < length else None))
    if position != len(beats):
        raise ValueError(f"{folder}: llr.hex has {len(beats)} beats, meta.hex accounts for {position}")

    results = model.decode_frames(frames)
    payload = [int(word) for result in results for word in result.payload.reshape(-1)]
    return payload == read_hex(folder / "pay.hex") and [r.unsat for r in results] == read_hex(folder / "unsat.hex")


def read_groups(path, count):
    """Handoff groups of count units as arrays (unit, ch q0 q1 q2, type, variable)."""
    groups = read_hex(path)
    if len(groups) != 64 * count:
        raise ValueError(f"{path}: {len(groups)} groups is not {count} units")
    fields = np.zeros((count, 1 + model.DELAYS, 2, model.UNIT_SIZE), dtype=np.int64)
    for n, group in enumerate(groups):
        unit, (v, word) = n // 64, divmod(n % 64, model.WORDS)
        lanes = slice(word * model.LANES, (word + 1) * model.LANES)
        for position in range(1 + model.DELAYS):
            fields[unit, position, v, lanes] = unpack_lanes(group >> (64 * position), 4)
    return fields


def replay_proc_case(folder):
    config = read_configs(folder / "cfg.hex")[0]
    sof = read_hex(folder / "sof.hex")
    count, handed_count = read_hex(folder / "meta.hex")
    if len(sof) != count:
        raise ValueError(f"{folder}: sof.hex does not hold {count} units")
    received = read_groups(folder / "hin.hex", count)
    expected = read_groups(folder / "hout.hex", handed_count)

    stream = [model.Unit(fields[0], fields[1:], bool(flag), config if flag else None)
              for fields, flag in zip(received, sof)]
    handed = model.run_processor(stream)
    return len(handed) == handed_count and all(
        np.array_equal(unit.ch, fields[0]) and np.array_equal(unit.q, fields[1:])
        for unit, fields in zip(handed, expected))


def test_case_files(root):
    for name in gen_cases.CASES:
        folder = root / name
        replay = replay_proc_case if name.startswith("proc_") else replay_top_case
        check(replay(folder), f"{name}: expected files match a replay of the case inputs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=pathlib.Path,
                        help="search the shift table of this cfg.hex for 4-cycles instead of the default")
    parser.add_argument("--cases", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases",
                        help="folder of the committed cases to replay")
    args = parser.parse_args()

    start = time.time()
    shifts, name = model.DEFAULT_SHIFTS, "default"
    if args.table is not None:
        shifts, name = read_configs(args.table)[0].shifts, str(args.table)

    test_four_cycles(shifts, name)
    test_arithmetic()
    test_encoder()
    test_processor()
    test_independence()
    test_zero_units()
    test_noise()
    test_case_files(args.cases)

    print(f"test_model: {len(failures)} failures in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
