#!/usr/bin/env python3
"""Write the partition bench's cases from the reference model: fill beats, broadcast columns and
the expected m, l, empty flag and accumulator words of each step.

usage: gen_attn.py [--tokens B] [--out DIR]

B defaults to PASS_TOKENS in rtl/kva_pkg.sv and DIR to tests/cases/attn, one folder a case.
The workload case replays the command stream of the top's workload case in tests/cases.
"""

import argparse
import os
import re
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import kva_model as km  # noqa: E402

FREQ = np.array([int(round(10000.0 ** (-i / 64.0) / (2 * np.pi) * 2 ** 32)) & 0xFFFFFFFF
                 for i in range(64)], dtype=np.uint64)

# Data of a step: E4M3 exponent fields of coefficients and basis (high end exclusive), the query
# as a scaled normal draw or as BF16 exponent fields, and the row scales.
PLAIN = {"coefficient": (4, 10), "basis": (3, 10), "query": ("normal", 0.02), "scale": (122, 132)}
TINY = {"coefficient": (2, 6), "basis": (2, 6), "query": ("exponent", 1, 9), "scale": (122, 132)}
SPREAD = {"coefficient": (1, 16), "basis": (5, 14), "query": ("normal", 0.002), "scale": (0, 256)}
BOUNDARY = dict(PLAIN, boundary=True)
WITH_NAN = dict(PLAIN, nan=True)

MIXED = [(97, 100), (33, 4294967290), (300, 12345), (40, 0)]

# name: groups of steps, each (partition, data, steps as (L, position of token 0), seed)
CASES = {
    "mixed": [(p, WITH_NAN, MIXED, p) for p in range(km.PARTS)],
    "long": [(0, PLAIN, [(1024, 7), (1, 3)], 4)],
    "tiny": [(0, TINY, [(2 + n % 4, 977 * n) for n in range(16)], 5)],
    "spread": [(1, SPREAD, [(160, 4294967200), (70, 50), (129, 9000)], 6)],
    "flush": [(0, BOUNDARY, [(2 + n % 4, 31 * n) for n in range(16)], 7)],
}

WORKLOAD = os.path.join(ROOT, "tests", "cases", "workload")


def e4m3(rng, shape, low, high):
    """E4M3 bytes with exponent fields in [low, high); field 15 with mantissa 7 is the NaN code."""
    exponent = rng.integers(low, high, size=shape)
    mantissa = rng.integers(0, 8, size=shape)
    sign = rng.integers(0, 2, size=shape)
    return ((sign << 7) | (exponent << 3) | mantissa).astype(np.uint8)


def random_frame(rng, data):
    frame = np.zeros(km.PAGE_BYTES, dtype=np.uint8)
    frame[:km.VALUE_OFFSET] = e4m3(rng, km.VALUE_OFFSET, *data["coefficient"])
    if data.get("nan"):
        # one NaN code in every token, which must read as zero
        element = rng.integers(0, 32, size=32)
        frame[32 * np.arange(32) + element] = 0x7F | (rng.integers(0, 2, size=32) << 7)
    for group in range(8):
        base = km.VALUE_OFFSET + km.GROUP_BYTES * group
        frame[base:base + 16] = rng.integers(*data["scale"], size=16)
        frame[base + 16:base + km.GROUP_BYTES] = rng.integers(0, 256, size=256)
    return frame


def random_query(rng, data):
    if data["query"][0] == "normal":
        query32 = (rng.normal(size=128) / np.sqrt(128) * data["query"][1]).astype(np.float32)
        return (query32.view(np.uint32) >> 16).astype(np.uint32)
    exponent = rng.integers(data["query"][1], data["query"][2], size=128)
    mantissa = rng.integers(0, 128, size=128)
    sign = rng.integers(0, 2, size=128)
    return ((sign << 15) | (exponent << 7) | mantissa).astype(np.uint32)


def boundary_step(rng, data, pages, number):
    """A step whose exact scores lie near 2^-126.

    Only q[0] and q[2] are nonzero, both 2^-126, the frequencies are zero so no pair rotates,
    and basis columns 0 and 2 hold 1.5 and -1.0 in row 0 alone. A token's score is then
    2^-126 x (1.5 c - c) for its first coefficient c, so in even steps, where c is in [1, 2),
    every score lies in [2^-127, 2^-126) and must flush to zero, and in odd steps, with c in
    [0.5, 4), scores fall on both sides of 2^-126.
    """
    basis = e4m3(rng, (32, 128), *data["basis"])
    basis[:, [0, 2]] = 0
    basis[0, 0] = 0x3C
    basis[0, 2] = 0xB8
    query = np.zeros(128, dtype=np.uint32)
    query[[0, 2]] = 0x0080
    frames = [random_frame(rng, data) for _ in range(pages)]
    for frame in frames:
        frame[0:km.VALUE_OFFSET:32] = e4m3(rng, 32, 7, 8) if number % 2 == 0 else e4m3(rng, 32, 6, 9)
    return basis, query, np.zeros(64, dtype=np.uint64), frames


def random_steps(data, steps, seed):
    """Basis, query, frequencies, frames, L and position of token 0 of each step."""
    rng = np.random.default_rng(seed)
    for number, (length, pos0) in enumerate(steps):
        pages = (length + 31) // 32
        if data.get("boundary"):
            basis, query, freq, frames = boundary_step(rng, data, pages, number)
        else:
            basis = e4m3(rng, (32, 128), *data["basis"])
            query = random_query(rng, data)
            freq = FREQ
            frames = [random_frame(rng, data) for _ in range(pages)]
        yield basis, query, freq, frames, length, pos0


def workload_steps(folder):
    """The steps of the top's workload case, decoded from its command beats as the interface
    defines them. Every command of that case is legal."""
    def hex_lines(name):
        with open(os.path.join(folder, name)) as handle:
            return [line.strip() for line in handle if line.strip() and not line.startswith("//")]

    numbers = [int(line, 16) for line in hex_lines("frames.hex")]
    words = hex_lines("mem.hex")
    frames = {}
    for index, number in enumerate(numbers):
        chunk = words[64 * index:64 * index + 64]
        frames[number] = np.frombuffer(b"".join(bytes.fromhex(word)[::-1] for word in chunk), dtype=np.uint8)
    beats = [int(line[1:], 16) for line in hex_lines("cmd.hex")]

    def field(word, high, low):
        return (word >> low) & ((1 << (high - low + 1)) - 1)

    basis = [np.zeros((32, 128), dtype=np.uint8) for _ in range(2)]
    query = [np.zeros(128, dtype=np.uint32) for _ in range(3)]
    freq = np.zeros(64, dtype=np.uint64)
    entries = [0] * 512
    position = 0
    while position < len(beats):
        header = beats[position]
        opcode = field(header, 7, 0)
        position += 1
        if opcode == 0x01:
            slot = field(header, 8, 8)
            for j in range(128):
                for c in range(32):
                    basis[slot][c, j] = field(beats[position + j], 8 * c + 7, 8 * c)
            position += 128
        elif opcode == 0x02:
            slot = field(header, 9, 8)
            for b in range(8):
                for k in range(8):
                    query[slot][8 * b + k] = field(beats[position + b], 16 * k + 15, 16 * k)
                    query[slot][8 * b + 64 + k] = field(beats[position + b], 128 + 16 * k + 15, 128 + 16 * k)
            position += 8
        elif opcode == 0x03:
            for b in range(8):
                for k in range(8):
                    freq[8 * b + k] = field(beats[position + b], 32 * k + 31, 32 * k)
            position += 8
        elif opcode == 0x04:
            first = field(header, 24, 16)
            count = field(header, 41, 32)
            for n in range(count):
                entries[first + n] = field(beats[position + n // 8], 32 * (n % 8) + 31, 32 * (n % 8))
            position += (count + 7) // 8
        elif opcode == 0x05:
            first = field(header, 24, 16)
            length = field(header, 46, 32)
            pos0 = field(header, 95, 64)
            pages = (length + 31) // 32
            step_frames = [frames[entries[first + k]] for k in range(pages)]
            yield (basis[field(header, 8, 8)].copy(), query[field(header, 10, 9)].copy(), freq.copy(),
                   step_frames, length, pos0)
        else:
            sys.exit(f"{folder}/cmd.hex: unknown opcode {opcode:#x}")


def write_case(out, tokens, groups):
    """groups: (partition, steps) pairs, the steps of each seen from its partition."""
    os.makedirs(out, exist_ok=True)
    fill, columns, expect, config = [], [], [], []

    steps = [(partition, step) for partition, group in groups for step in group]
    for partition, (basis, query, freq, frames, length, pos0) in steps:
        pages = (length + 31) // 32
        _, state = km.step(basis, query, freq, frames, length, pos0, pass_tokens=tokens)

        # this partition's pages, each a coefficient burst and a value burst with headers
        own = list(range(partition, pages, km.PARTS))
        largest = sum(min(32, length - 32 * k) for k in range(0, pages, km.PARTS))
        config.append((len(own), (largest + tokens - 1) // tokens))
        for k in own:
            count = min(32, length - 32 * k)
            position = (pos0 + 32 * k) & 0xFFFFFFFF
            for kind, offset, beats in ((0, 0, 64), (1, km.VALUE_OFFSET, 136)):
                fill.append((1 << 128) | kind | (count << 8) | (position << 32))
                for b in range(beats):
                    chunk = frames[k][offset + 16 * b:offset + 16 * b + 16]
                    fill.append(int.from_bytes(bytes(chunk), "little"))

        # columns in pair order, with the frequency on each pair's first column
        for c in range(128):
            pair = c // 2
            column = pair + 64 * (c % 2)
            basis_word = int.from_bytes(bytes(basis[:, column]), "little")
            frequency = int(freq[pair]) if c % 2 == 0 else 0
            columns.append((basis_word << 48) | (int(query[column]) << 32) | frequency)

        acc = state["acc"][partition].astype(np.float32).view(np.uint32)
        words = [sum(int(acc[4 * w + k]) << (32 * k) for k in range(4)) for w in range(32)]
        m = int(state["m"][partition].view(np.uint32))
        l = int(state["l"][partition].view(np.uint32))
        expect.append((m << 64) | (l << 32) | int(state["empty"][partition]))
        expect.extend(words)

    def write(name, width, values):
        with open(os.path.join(out, name), "w") as handle:
            handle.write("// generated by tests/unit/attn/gen_attn.py\n")
            handle.writelines("%0*x\n" % (width, v) for v in values)

    write("fill.hex", 33, fill)
    write("bcast.hex", 76, columns)
    write("expect.hex", 32, expect)
    write("config.hex", 8, [len(steps)] + [(p << 16) | n for p, n in config])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tokens", type=int)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "attn"))
    args = parser.parse_args()
    tokens = args.tokens
    if tokens is None:
        package = open(os.path.join(ROOT, "rtl", "kva_pkg.sv")).read()
        tokens = int(re.search(r"parameter int PASS_TOKENS = (\d+);", package).group(1))

    # Partition 0 takes pages 0, 4, 8 ... of the top's workload, as in the top's bench.
    write_case(os.path.join(args.out, "workload"), tokens, [(0, list(workload_steps(WORKLOAD)))])
    for name, groups in CASES.items():
        steps = [(partition, list(random_steps(data, group, 1000 * tokens + seed)))
                 for partition, data, group, seed in groups]
        write_case(os.path.join(args.out, name), tokens, steps)


main()
