#!/usr/bin/env python3
"""Operand pairs for the divider bench, and the exact check of its results."""

import argparse
import random
import sys

T_BITS = 97
D_BITS = 67
D_LIMIT = 1 << 66


def random_pair(rng):
    t_bits = rng.randint(1, T_BITS)
    d_bits = rng.randint(1, 66)
    t = rng.getrandbits(t_bits) | (1 << (t_bits - 1))
    d = rng.getrandbits(d_bits) | (1 << (d_bits - 1))
    d = min(d, D_LIMIT - 1)
    return t, d if rng.random() < 0.5 else -d


def directed_pairs(rng):
    """Cases that geometry almost never gives the unit bench.

    Powers of two, all-ones words, divisors on both sides of the first-digit
    boundary, and quotients that are exact but for the normalized numerator's
    six lowest bits, which only the sticky bit sees.
    """
    pairs = []
    magnitudes = [1, 2, 3, (1 << 65), (1 << 65) + 1, D_LIMIT - 1, 3 << 64, (3 << 64) - 1, (3 << 64) + 1]
    for k in (0, 1, 17, 40, 64, 65):
        magnitudes.append(1 << k)
    for d in magnitudes:
        for t in (1, 2, (1 << 96), (1 << 96) + 1, (1 << 97) - 1, 3 << 50):
            pairs.append((t, d))
            pairs.append((t, -d))
    # Exact division but for the six lowest bits of the normalized numerator
    for _ in range(200):
        d = rng.randint(1, D_LIMIT - 1)
        shift = 66 - d.bit_length()
        low = rng.randint(0, 63)
        k_bits = T_BITS - 6 - d.bit_length() - shift
        if k_bits < 1:
            continue
        k = rng.getrandbits(k_bits) | (1 << (k_bits - 1))
        t = (k << shift) * d * 64 + low
        if t.bit_length() == T_BITS:
            pairs.append((t, d if rng.random() < 0.5 else -d))
    # Exact quotients and their neighbours
    for _ in range(200):
        d = rng.randint(1, D_LIMIT - 1)
        q = rng.randint(1, 1 << 30)
        t = d * q
        if 1 < t < (1 << T_BITS) - 1:
            for near in (t - 1, t, t + 1):
                pairs.append((near, d if rng.random() < 0.5 else -d))
    return pairs


def command_vectors(args):
    rng = random.Random(args.seed)
    pairs = directed_pairs(rng)
    pairs += [random_pair(rng) for _ in range(args.count)]
    rng.shuffle(pairs)
    for t, d in pairs:
        print("%025x %017x" % (t, d & ((1 << D_BITS) - 1)))
    return 0


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def command_check(args):
    """A result is right when its quotient Q lies in [2^24, 2^26) and, with its
    exponent E, Q is the floor of |T| / (|det| * 2^14) * 2^(152 - E) and the
    sticky bit tells whether the floor dropped anything."""
    with open(args.vectors) as handle:
        expected = [line.split() for line in handle if line.strip()]
    with open(args.results) as handle:
        results = [line.split() for line in handle if line.strip()]
    failures = 0
    if len(results) != len(expected):
        print("ERROR: %d results for %d pairs" % (len(results), len(expected)))
        failures += 1
    for number, (pair, result) in enumerate(zip(expected, results)):
        t, d = int(pair[0], 16), signed(int(pair[1], 16), D_BITS)
        if (int(result[0], 16), signed(int(result[1], 16), D_BITS)) != (t, d):
            print("ERROR: result %d belongs to another pair" % number)
            failures += 1
            continue
        q, sticky, exponent = int(result[2], 16), int(result[3]), int(result[4], 16)
        scale = 152 - exponent
        numerator = t << max(0, scale)
        denominator = (abs(d) << 14) << max(0, -scale)
        floor, rest = divmod(numerator, denominator)
        if not (1 << 24) <= q < (1 << 26) or q != floor or sticky != (rest != 0):
            failures += 1
            if failures <= 10:
                print("ERROR: |T| %x det %d: got Q %x sticky %d E %d, want Q %x sticky %d"
                      % (t, d, q, sticky, exponent, floor, int(rest != 0)))
    if failures:
        print("divide check FAILED: %d of %d pairs" % (failures, len(expected)))
        return 1
    print("divide check passed: %d pairs" % len(expected))
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description="divider bench pairs and their check")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="print operand pairs")
    vectors.add_argument("--count", type=int, default=5000, help="random pairs beside the directed ones")
    vectors.add_argument("--seed", type=int, default=1)
    check = commands.add_parser("check", help="judge the bench's results")
    check.add_argument("vectors")
    check.add_argument("results")
    args = parser.parse_args(argv)
    if args.command == "vectors":
        return command_vectors(args)
    return command_check(args)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
