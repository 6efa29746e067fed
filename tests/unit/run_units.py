#!/usr/bin/env python3
"""Build and run the arithmetic unit benches against vectors from the reference model."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import kva_model as km  # noqa: E402

RTL = os.path.join(ROOT, "rtl")
HERE = os.path.dirname(os.path.abspath(__file__))


def f32(u):
    return km.from_bits32(np.asarray(u, dtype=np.uint32))


def u32(x):
    return km.bits32(x).astype(np.uint64)


def random_fp32(rng, n, exponent_low=1, exponent_high=254):
    sign = rng.integers(0, 2, n, dtype=np.uint64)
    exponent = rng.integers(exponent_low, exponent_high + 1, n, dtype=np.uint64)
    mantissa = rng.integers(0, 1 << 23, n, dtype=np.uint64)
    return (sign << 31) | (exponent << 23) | mantissa


def special_fp32():
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
              0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x00FFFFFF,
              0x3FFFFFFF, 0x3F7FFFFF, 0x40000000, 0x3F800001, 0x4B7FFFFF, 0x33800000]
    return np.array(values, dtype=np.uint64)


def pairs_fp32(rng, n):
    a = random_fp32(rng, n)
    b = random_fp32(rng, n)
    quarter = n // 4
    # exponents near each other, near underflow and near overflow
    a[:quarter] = random_fp32(rng, quarter, 100, 140)
    b[:quarter] = random_fp32(rng, quarter, 100, 140)
    a[quarter:2 * quarter] = random_fp32(rng, quarter, 1, 70)
    b[quarter:2 * quarter] = random_fp32(rng, quarter, 1, 70)
    a[2 * quarter:3 * quarter] = random_fp32(rng, quarter, 180, 254)
    b[2 * quarter:3 * quarter] = random_fp32(rng, quarter, 180, 254)
    special = special_fp32()
    grid_a, grid_b = np.meshgrid(special, special)
    return np.concatenate([grid_a.ravel(), a]), np.concatenate([grid_b.ravel(), b])


def vectors_mul(rng, b_bits):
    a, b = pairs_fp32(rng, 60000)
    # b with only b_bits significant bits
    b = b & ~np.uint64((1 << (24 - b_bits)) - 1)
    # ties: an odd significand below 2^24 / 1.5 times 1.5
    tie_a = (rng.integers(0, 2, 2000, dtype=np.uint64) << 31) | (rng.integers(100, 150, 2000, dtype=np.uint64) << 23) | (rng.integers(0, 0x2AAAAA, 2000, dtype=np.uint64) | np.uint64(1))
    tie_b = (rng.integers(100, 150, 2000, dtype=np.uint64) << 23) | np.uint64(0x400000)
    # products around 2^-126
    edge_a = (np.uint64(1) << 23 * 0) * 0 + (rng.integers(0, 2, 4000, dtype=np.uint64) << 31) | (rng.integers(60, 67, 4000, dtype=np.uint64) << 23) | rng.integers(0, 1 << 23, 4000, dtype=np.uint64)
    edge_b = (rng.integers(60, 67, 4000, dtype=np.uint64) << 23) | (rng.integers(0, 1 << 23, 4000, dtype=np.uint64) & ~np.uint64((1 << (24 - b_bits)) - 1))
    a = np.concatenate([a, tie_a, edge_a])
    b = np.concatenate([b, tie_b, edge_b])
    expected = u32(km.mul(f32(a), f32(b)))
    return [(int(x) << 64) | (int(y) << 32) | int(z) for x, y, z in zip(a, b, expected)], 24


def vectors_add(rng):
    a, b = pairs_fp32(rng, 60000)
    # cancellation: b close to -a
    near = rng.integers(0, 1 << 23, 8000, dtype=np.uint64)
    base = random_fp32(rng, 8000)
    delta = rng.integers(-40, 40, 8000).astype(np.int64)
    other = (base.astype(np.int64) + delta).astype(np.uint64) ^ np.uint64(1 << 31)
    # every exponent distance up to 40
    distance = rng.integers(0, 41, 8000, dtype=np.uint64)
    c = random_fp32(rng, 8000, 60, 200)
    d = ((c >> np.uint64(23)) & np.uint64(0xFF)) - distance
    d = (rng.integers(0, 2, 8000, dtype=np.uint64) << 31) | (d << 23) | near
    a = np.concatenate([a, base, c])
    b = np.concatenate([b, other & np.uint64(0xFFFFFFFF), d])
    expected = u32(km.add(f32(a), f32(b)))
    return [(int(x) << 64) | (int(y) << 32) | int(z) for x, y, z in zip(a, b, expected)], 24


def vectors_dot32(rng):
    n = 20000
    coef = rng.integers(0, 256, (n, 32), dtype=np.int64)
    basis = rng.integers(0, 256, (n, 32), dtype=np.int64)
    # narrow exponent spreads, so that terms cancel and rounding matters
    narrow = rng.integers(0, n, n // 2)
    coef[narrow] = (coef[narrow] & 0x87) | (rng.integers(6, 9, (len(narrow), 32)) << 3)
    basis[narrow] = (basis[narrow] & 0x87) | (rng.integers(6, 9, (len(narrow), 32)) << 3)
    # exact cancellation, largest sums, NaN and zero codes
    coef[0] = 0x7E
    basis[0] = 0x7E
    coef[1] = 0x7E
    basis[1] = 0xFE
    coef[2, :16] = 0x55
    coef[2, 16:] = 0xD5
    basis[2] = 0x41
    coef[3] = 0x7F
    basis[3] = 0x48
    coef[4] = 0x01
    basis[4] = 0x48
    coef[5, 0] = 0x08
    coef[5, 1:] = 0
    basis[5] = 0x08
    expected = u32(np.array([km.dot32(coef[i][None, :], basis[i][:, None])[0, 0] for i in range(n)], dtype=np.float32))
    lines = []
    for i in range(n):
        word = 0
        for c in range(31, -1, -1):
            word = (word << 8) | int(coef[i, c])
        for c in range(31, -1, -1):
            word = (word << 8) | int(basis[i, c])
        lines.append((word << 32) | int(expected[i]))
    return lines, 136


def vectors_sincos(rng):
    phase = rng.integers(0, 1 << 32, 100000, dtype=np.uint64)
    around = np.array([0, 1 << 29, 1 << 30, 3 << 29, 1 << 31, 5 << 29, 3 << 30, 7 << 29], dtype=np.int64)
    edges = (around[:, None] + np.arange(-300, 300)[None, :] * 8191).ravel() & 0xFFFFFFFF
    phase = np.concatenate([edges.astype(np.uint64), phase, np.array([0xFFFFFFFF], dtype=np.uint64)])
    cos, sin = km.sincos(phase.astype(np.int64))
    cos = u32(cos)
    sin = u32(sin)
    return [(int(p) << 64) | (int(c) << 32) | int(s) for p, c, s in zip(phase, cos, sin)], 24


def vectors_exp(rng):
    negative = -np.abs(rng.standard_normal(60000) * 20).astype(np.float32)
    tiny = -np.abs(rng.standard_normal(20000).astype(np.float32) * np.float32(2.0) ** rng.integers(-40, 0, 20000).astype(np.float32))
    boundary = -(np.float32(87.0) + rng.random(20000).astype(np.float32) * np.float32(1.5))
    wide = u32(f32(random_fp32(rng, 20000)))
    special = special_fp32()
    x = np.concatenate([u32(negative), u32(tiny), u32(boundary), wide, special])
    expected = u32(km.exp(f32(x)))
    return [(int(a) << 32) | int(b) for a, b in zip(x, expected)], 16


def vectors_fp4(rng):
    code, scale = np.meshgrid(np.arange(16), np.arange(256))
    code = code.ravel()
    scale = scale.ravel()
    expected = u32(km.fp4_decode(code, scale))
    return [(int(c) << 40) | (int(s) << 32) | int(v) for c, s, v in zip(code, scale, expected)], 11


def vectors_bf16(rng):
    x = random_fp32(rng, 100000)
    ties = (random_fp32(rng, 10000) & ~np.uint64(0xFFFF)) | np.uint64(0x8000)
    top = (rng.integers(0, 2, 5000, dtype=np.uint64) << 31) | (np.uint64(254) << 23) | rng.integers(0x7F0000, 0x800000, 5000, dtype=np.uint64)
    x = np.concatenate([x, ties, top, special_fp32(), random_fp32(rng, 2000, 0, 0)])
    expected = km.bf16_round(f32(x)).astype(np.uint64)
    return [(int(a) << 16) | int(b) for a, b in zip(x, expected)], 12


def vectors_recip(rng):
    x = np.concatenate([random_fp32(rng, 6000), special_fp32(),
                        random_fp32(rng, 1000, 250, 254), random_fp32(rng, 1000, 1, 3),
                        (np.arange(1, 255, dtype=np.uint64) << 23)])
    expected = u32(km.recip(f32(x)))
    return [(int(a) << 32) | int(b) for a, b in zip(x, expected)], 16


UNITS = {
    "kva_fp32_mul_b24": ("kva_fp32_mul", ["kva_fp32_mul.sv"], lambda r: vectors_mul(r, 24), ["-GB_BITS=24"]),
    "kva_fp32_mul_b16": ("kva_fp32_mul", ["kva_fp32_mul.sv"], lambda r: vectors_mul(r, 16), ["-GB_BITS=16"]),
    "kva_fp32_mul_b8": ("kva_fp32_mul", ["kva_fp32_mul.sv"], lambda r: vectors_mul(r, 8), ["-GB_BITS=8"]),
    "kva_fp32_mul_b2": ("kva_fp32_mul", ["kva_fp32_mul.sv"], lambda r: vectors_mul(r, 2), ["-GB_BITS=2"]),
    "kva_fp32_add": ("kva_fp32_add", ["kva_fp32_add.sv"], vectors_add, []),
    "kva_fp8_dot32": ("kva_fp8_dot32", ["kva_fp_csa_layer.sv", "kva_fp8_dot32.sv"], vectors_dot32, []),
    "kva_sincos": ("kva_sincos", ["kva_sincos.sv"], vectors_sincos, []),
    "kva_exp": ("kva_exp", ["kva_fp32_mul.sv", "kva_fp_horner_step.sv", "kva_exp.sv"], vectors_exp, []),
    "kva_fp4_decode": ("kva_fp4_decode", ["kva_fp4_decode.sv"], vectors_fp4, []),
    "kva_bf16_round": ("kva_bf16_round", ["kva_bf16_round.sv"], vectors_bf16, []),
    "kva_fp32_recip": ("kva_fp32_recip", ["kva_fp32_recip.sv"], vectors_recip, []),
}


def run_unit(name, build, seed, corrupt, rtl):
    module, sources, generator, options = UNITS[name]
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(seed)
    lines, digits = generator(rng)
    if corrupt:
        lines[len(lines) // 2] ^= 1
    vector_file = os.path.join(folder, "vectors.hex")
    with open(vector_file, "w") as handle:
        handle.write("// generated by tests/unit/run_units.py from model/kva_model.py\n")
        for line in lines:
            handle.write(f"{line:0{digits}x}\n")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", f"tb_{module}", "-I" + HERE, "--Mdir", os.path.join(folder, "obj"),
               "-o", "bench"] + options + [os.path.join(rtl, s) for s in sources] + [os.path.join(HERE, f"tb_{module}.sv")]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-3000:], built.stderr[-3000:])
        return False, "build failed"
    ran = subprocess.run([os.path.join(folder, "obj", "bench"), f"+vectors={vector_file}", f"+count={len(lines)}"],
                         capture_output=True, text=True, timeout=600)
    output = ran.stdout.strip().splitlines()
    for line in output:
        if line.startswith("MISMATCH"):
            print(f"  {line}")
    verdicts = [line for line in output if line.startswith("UNIT ")]
    passed = ran.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("UNIT PASS")
    return passed, verdicts[-1] if verdicts else f"no verdict, exit {ran.returncode}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", default=sorted(UNITS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "numerics", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit in each vector file")
    parser.add_argument("--rtl", default=RTL, help="folder of the unit sources")
    arguments = parser.parse_args()
    failed = []
    for name in arguments.units:
        passed, summary = run_unit(name, arguments.build, arguments.seed, arguments.corrupt, arguments.rtl)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {summary}")
        if not passed:
            failed.append(name)
    print(f"{len(arguments.units) - len(failed)} of {len(arguments.units)} units pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
