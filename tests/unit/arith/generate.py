#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.spmv_fp import bf16_mul, fp32_add, row_sum  # noqa: E402

SPECIAL_FP32 = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
    0x00000001, 0x807FFFFF,
]

SPECIAL_BF16 = [
    0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81, 0x0080, 0x8080, 0x0001, 0x807F, 0x7F7F,
    0xFF7F, 0x3F80, 0xBF80, 0x0100, 0x5F80, 0x1F80,
]


def fp32(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return fp32(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def sparse_fraction(rng):
    fraction = 0
    for _ in range(rng.randint(0, 4)):
        fraction |= 1 << rng.randint(0, 22)
    return fraction


def add_pairs(rng, count):
    pairs = []

    # special values against everything
    for a in SPECIAL_FP32:
        for b in SPECIAL_FP32:
            pairs.append((a, b))
        for _ in range(20):
            b = random_normal(rng)
            pairs.append((a, b))
            pairs.append((b, a))

    for _ in range(count):
        kind = rng.randrange(9)
        a = random_normal(rng)
        exp_a = (a >> 23) & 0xFF
        if kind == 0:
            b = random_normal(rng)
        elif kind == 1:
            # exact cancellation
            b = a ^ 0x80000000
        elif kind == 2:
            # near-equal magnitudes, opposite signs
            b = (a ^ 0x80000000) + rng.randint(-8, 8)
        elif kind == 3:
            # exponents one apart, opposite signs
            b = fp32(1 - (a >> 31), max(1, min(254, exp_a + rng.choice([-1, 1]))), rng.getrandbits(23))
        elif kind == 4:
            # large and exact exponent gaps
            gap = rng.choice([rng.randint(2, 30), rng.randint(20, 60), rng.randint(0, 253)])
            b = fp32(rng.getrandbits(1), max(1, exp_a - gap), rng.getrandbits(23))
        elif kind == 5:
            # sparse significands give ties and exact halves
            a = fp32(rng.getrandbits(1), rng.randint(30, 220), sparse_fraction(rng))
            gap = rng.randint(0, 27)
            b = fp32(rng.getrandbits(1), ((a >> 23) & 0xFF) - gap, sparse_fraction(rng))
        elif kind == 6:
            # overflow to infinity
            a = fp32(rng.getrandbits(1), rng.randint(252, 254), rng.getrandbits(23))
            b = fp32(a >> 31, rng.randint(240, 254), rng.getrandbits(23))
        elif kind == 7:
            # results close to 2^-126
            a = fp32(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
            b = fp32(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
        else:
            # long carry chains
            a = fp32(rng.getrandbits(1), rng.randint(1, 254), 0x7FFFFF - rng.getrandbits(3))
            b = fp32(rng.getrandbits(1), max(1, ((a >> 23) & 0xFF) - rng.randint(0, 26)), rng.getrandbits(23))
        if rng.getrandbits(1):
            a, b = b, a
        pairs.append((a & 0xFFFFFFFF, b & 0xFFFFFFFF))
    return pairs


def mul_triples(rng, count):
    triples = []
    for a in SPECIAL_BF16:
        for b in SPECIAL_BF16:
            triples.append((a, b, 1))
            triples.append((a, b, 0))

    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            a = rng.getrandbits(16)
            b = rng.getrandbits(16)
        elif kind == 1:
            # exponent sums at the overflow boundary
            exp_a = rng.randint(120, 254)
            a = (rng.getrandbits(1) << 15) | (exp_a << 7) | rng.getrandbits(7)
            b = (rng.getrandbits(1) << 15) | ((rng.randint(253, 256) - exp_a) << 7) | rng.getrandbits(7)
        elif kind == 2:
            # exponent sums at the underflow boundary
            exp_a = rng.randint(1, 126)
            a = (rng.getrandbits(1) << 15) | (exp_a << 7) | rng.getrandbits(7)
            b = (rng.getrandbits(1) << 15) | (max(1, rng.randint(125, 128) - exp_a) << 7) | rng.getrandbits(7)
        else:
            a = rng.choice(SPECIAL_BF16)
            b = rng.getrandbits(16)
        present = 0 if rng.randrange(8) == 0 else 1
        if rng.getrandbits(1):
            a, b = b, a
        triples.append((a & 0xFFFF, b & 0xFFFF, present))
    return triples


def row_operands(rng, count):
    rows = []
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            row = [bf16_mul(rng.getrandbits(16), rng.getrandbits(16), rng.randrange(5) != 0) for _ in range(4)]
        elif kind == 1:
            row = [random_normal(rng, 100, 150) for _ in range(4)]
        elif kind == 2:
            value = random_normal(rng, 100, 150)
            row = [value, value ^ 0x80000000, rng.choice([0x80000000, 0x00000000]), random_normal(rng)]
            rng.shuffle(row)
        else:
            row = [rng.choice(SPECIAL_FP32 + [random_normal(rng)]) for _ in range(4)]
        rows.append(row)
    return rows


def accum_steps(rng, count):
    steps = []
    acc = 0
    for _ in range(count):
        valid = 0 if rng.randrange(5) == 0 else 1
        kind = rng.randrange(10)
        if kind < 6:
            value = random_normal(rng, 110, 140)
        elif kind == 6:
            value = acc ^ 0x80000000
        elif kind == 7:
            value = rng.choice(SPECIAL_FP32)
        elif kind == 8:
            value = random_normal(rng, 1, 254)
        else:
            value = rng.getrandbits(32)
        row_end = 1 if rng.randrange(6) == 0 else 0
        reset = 1 if rng.randrange(400) == 0 else 0
        expected = fp32_add(acc, value)
        if reset:
            acc = 0
        elif valid:
            acc = 0 if row_end else expected
        steps.append((reset, valid, value, row_end, expected))
    return steps


def write(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=100000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.outdir, exist_ok=True)

    pairs = add_pairs(rng, args.count)
    write(os.path.join(args.outdir, "add.hex"), [f"{a:08x} {b:08x} {fp32_add(a, b):08x}" for a, b in pairs])

    triples = mul_triples(rng, args.count)
    write(os.path.join(args.outdir, "mul.hex"),
          [f"{a:04x} {b:04x} {p:01x} {bf16_mul(a, b, bool(p)):08x}" for a, b, p in triples])

    rows = row_operands(rng, args.count // 4)
    write(os.path.join(args.outdir, "row.hex"),
          [" ".join(f"{p:08x}" for p in row) + f" {row_sum(row):08x}" for row in rows])

    steps = accum_steps(rng, args.count)
    write(os.path.join(args.outdir, "accum.hex"),
          [f"{r:01x} {v:01x} {x:08x} {e:01x} {s:08x}" for r, v, x, e, s in steps])

    print(f"add {len(pairs)} mul {len(triples)} row {len(rows)} accum {len(steps)}")


if __name__ == "__main__":
    main()
