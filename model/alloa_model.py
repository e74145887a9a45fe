#!/usr/bin/env python3
"""Bit-exact reference model of the Alloa-RTT ray-triangle test.

The exact test, the 12-bit filter and the closest-hit order follow the
specification, sections "The exact test", "The 12-bit filter" and
"Closest hit". The model is plain integer arithmetic, so every figure it
gives is exact.
"""

import argparse
import random
import sys
from fractions import Fraction

COORD_BITS = 16
TRI_BITS = 160
RAY_BITS = 138
FP32_INF = 0x7F800000


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field(word, lsb, bits):
    return (word >> lsb) & ((1 << bits) - 1)


# Records

def unpack_tri(word):
    coords = [signed(field(word, 16 * i, 16), 16) for i in range(9)]
    return {
        "v": [coords[0:3], coords[3:6], coords[6:9]],
        "id": field(word, 144, 16),
    }


def pack_tri(v, tri_id):
    word = 0
    flat = [c for vertex in v for c in vertex]
    for i, c in enumerate(flat):
        assert -32768 <= c <= 32767
        word |= (c & 0xFFFF) << (16 * i)
    return word | ((tri_id & 0xFFFF) << 144)


def unpack_ray(word):
    return {
        "id": field(word, 0, 8),
        "origin": [signed(field(word, 8 + 16 * i, 16), 16) for i in range(3)],
        "axis": field(word, 56, 2),
        "shear": [signed(field(word, 58 + 16 * i, 16), 16) for i in range(3)],
        "tmax": field(word, 106, 32),
    }


def pack_ray(ray_id, origin, axis, shear, tmax_bits, last=False):
    word = ray_id & 0xFF
    for i in range(3):
        assert -32768 <= origin[i] <= 32767
        word |= (origin[i] & 0xFFFF) << (8 + 16 * i)
    word |= (axis & 3) << 56
    for i in range(3):
        assert -32768 <= shear[i] <= 32767
        word |= (shear[i] & 0xFFFF) << (58 + 16 * i)
    word |= (tmax_bits & 0xFFFFFFFF) << 106
    if last:
        word |= 1 << 138
    return word


def pack_hit(ray_id, hit, tri_id, dist_bits):
    if not hit:
        tri_id = 0
        dist_bits = 0
    return (dist_bits & 0xFFFFFFFF) | ((tri_id & 0xFFFF) << 32) | ((ray_id & 0xFF) << 48) | (int(hit) << 56)


def axes(ray):
    kz = ray["axis"]
    if kz == 3:
        kz = 2
    return (kz + 1) % 3, (kz + 2) % 3, kz


# Exact test

def fp32_quotient(numerator, denominator):
    """FP32 bits of numerator / denominator, both positive, nearest even."""
    assert numerator > 0 and denominator > 0
    scale = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -scale)) < (denominator << max(0, scale)):
        scale -= 1
    shift = 23 - scale
    if shift >= 0:
        quotient, remainder = divmod(numerator << shift, denominator)
        divisor = denominator
    else:
        quotient, remainder = divmod(numerator, denominator << -shift)
        divisor = denominator << -shift
    assert (1 << 23) <= quotient < (1 << 24)
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient >>= 1
        shift -= 1
    exponent = 150 - shift
    assert 1 <= exponent <= 254, "distance outside the normal FP32 range"
    return (exponent << 23) | (quotient - (1 << 23))


def exact_terms(ray, tri):
    kx, ky, kz = axes(ray)
    sx, sy, sz = ray["shear"]
    sheared = []
    for vertex in tri["v"]:
        rel = [vertex[i] - ray["origin"][i] for i in range(3)]
        x = (rel[kx] << 14) - sx * rel[kz]
        y = (rel[ky] << 14) - sy * rel[kz]
        z = sz * rel[kz]
        sheared.append((x, y, z))
    (ax, ay, az), (bx, by, bz), (cx, cy, cz) = sheared
    u = cx * by - cy * bx
    v = ax * cy - ay * cx
    w = bx * ay - by * ax
    det = u + v + w
    t = u * az + v * bz + w * cz
    return u, v, w, det, t


def exact(ray, tri):
    """(hit, distance bits) of the exact unit."""
    tmax = ray["tmax"]
    if tmax >> 31:
        return False, 0
    u, v, w, det, t = exact_terms(ray, tri)
    inside = (u >= 0 and v >= 0 and w >= 0) or (u <= 0 and v <= 0 and w <= 0)
    if not inside or det == 0:
        return False, 0
    if t != 0 and (t < 0) != (det < 0):
        return False, 0
    if t == 0:
        dist = 0
    else:
        dist = fp32_quotient(abs(t), abs(det) << 14)
    if dist > tmax:
        return False, 0
    return True, dist


def better(a, b):
    """True when hit a = (dist_bits, tri_id) is closer than b."""
    return (a[0], a[1]) < (b[0], b[1])


def closest(ray, triangles):
    """(hit, tri_id, dist_bits) of the least (distance, ID) pair."""
    best = None
    for tri in triangles:
        hit, dist = exact(ray, tri)
        if hit and (best is None or better((dist, tri["id"]), best)):
            best = (dist, tri["id"])
    if best is None:
        return False, 0, 0
    return True, best[1], best[0]


# 12-bit filter

def ray_tq(tmax):
    """(tq, far_off, no_hit) computed when a ray is loaded."""
    no_hit = bool(tmax >> 31)
    exponent = (tmax >> 23) & 0xFF
    if no_hit or exponent == 0xFF:
        return 0, True, no_hit
    mantissa = tmax & 0x7FFFFF
    if exponent:
        mantissa |= 1 << 23
        power = exponent - 150
    else:
        power = -149
    half = Fraction(mantissa) * Fraction(2) ** power / 2
    tq = int(half) + 1
    if tq > 0xFFFF:
        return 0, True, False
    return tq, False, False


def filter_terms(ray, tri, slack=0):
    kx, ky, kz = axes(ray)
    sx, sy, sz = [s >> 4 for s in ray["shear"]]
    points = []
    for vertex in tri["v"]:
        rel = [(vertex[i] - ray["origin"][i]) >> 5 for i in range(3)]
        x = ((rel[kx] << 10) - sx * rel[kz]) >> 10
        y = ((rel[ky] << 10) - sy * rel[kz]) >> 10
        z = (sz * rel[kz]) >> 10
        points.append((x, y, z))
    (ax, ay, az), (bx, by, bz), (cx, cy, cz) = points
    u = cx * by - cy * bx
    v = ax * cy - ay * cx
    w = bx * ay - by * ax
    eu = 6 * (abs(cx) + abs(by) + abs(cy) + abs(bx)) + 72 - slack
    ev = 6 * (abs(ax) + abs(cy) + abs(ay) + abs(cx)) + 72 - slack
    ew = 6 * (abs(bx) + abs(ay) + abs(by) + abs(ax)) + 72 - slack
    return points, (u, v, w), (eu, ev, ew)


def filter_replay(ray, tri, slack=0):
    """True when the tester sends the pair to the replay queue.

    slack shrinks every edge bound; it exists only so the self-check can show
    that it catches a filter that is too eager.
    """
    tq, far_off, no_hit = ray_tq(ray["tmax"])
    if no_hit:
        return False
    points, (u, v, w), (eu, ev, ew) = filter_terms(ray, tri, slack)
    negative = u < -eu or v < -ev or w < -ew
    positive = u > eu or v > ev or w > ew
    if negative and positive:
        return False
    det = u + v + w
    ed = eu + ev + ew
    if abs(det) <= ed:
        return True
    sign = 1 if det > 0 else -1
    za, zb, zc = points[0][2], points[1][2], points[2][2]
    t = u * za + v * zb + w * zc
    z_reach = max(abs(za), abs(zb), abs(zc)) + 5
    k = max(0, (z_reach - 1).bit_length())
    et = 5 * (abs(u) + abs(v) + abs(w)) + (ed << k)
    t_signed = t * sign
    if t_signed < -et:
        return False
    if not far_off:
        t_low = t_signed - et
        d_high = abs(det) + ed
        if 16 * t_low > tq * d_high:
            return False
    return True


# Random geometry

def float_bits(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def random_ray(rng, ray_id, origin=None, direction=None, tmax=None):
    if direction is None:
        direction = [rng.uniform(-1, 1) for _ in range(3)]
    kz = max(range(3), key=lambda i: abs(direction[i]))
    if abs(direction[kz]) < 1e-6:
        direction[kz] = 1.0
    scale = rng.uniform(0.6, 1.0) / abs(direction[kz])
    d = [c * scale for c in direction]
    shear = [
        clamp16(d[(kz + 1) % 3] / d[kz] * 16384),
        clamp16(d[(kz + 2) % 3] / d[kz] * 16384),
        clamp16(1.0 / d[kz] * 16384),
    ]
    if origin is None:
        origin = [rng.randint(-32768, 32767) for _ in range(3)]
    if tmax is None:
        tmax = float_bits(rng.choice([1e3, 1e4, 3e4, 1e5, 1e6, float("inf")]))
    return {"id": ray_id, "origin": origin, "axis": kz, "shear": shear, "tmax": tmax}, d


def random_tri(rng, tri_id, centre=None, size=2000):
    if centre is None:
        centre = [rng.randint(-30000, 30000) for _ in range(3)]
    v = [[clamp16(centre[i] + rng.uniform(-size, size)) for i in range(3)] for _ in range(3)]
    return {"v": v, "id": tri_id}


def aimed_ray(rng, ray_id, tri, miss_by=0.0, tmax=None):
    """A ray aimed at a point inside (or, with miss_by > 0, beside) a triangle."""
    a, b, c = [rng.random() for _ in range(3)]
    total = a + b + c
    weights = [a / total, b / total, c / total]
    if miss_by:
        weights[rng.randrange(3)] -= miss_by
    point = [sum(weights[j] * tri["v"][j][i] for j in range(3)) for i in range(3)]
    direction = [rng.uniform(-1, 1) for _ in range(3)]
    distance = rng.uniform(100, 20000)
    length = max(abs(x) for x in direction) or 1.0
    origin = [clamp16(point[i] - direction[i] / length * distance) for i in range(3)]
    return random_ray(rng, ray_id, origin=origin, direction=direction, tmax=tmax)[0]


def edge_ray(rng, ray_id):
    ray, _ = random_ray(rng, ray_id)
    ray["tmax"] = rng.choice([
        0x00000000, 0x80000000, FP32_INF, 0x7FC00000, 0xFFC00000, 0x00000001,
        float_bits(131069.0), float_bits(131070.0), float_bits(131071.0),
        float_bits(0.5), float_bits(2.0), ray["tmax"],
    ])
    if rng.random() < 0.3:
        ray["shear"] = [rng.choice([-32768, 32767, 0, 16384, -16384]) for _ in range(3)]
    if rng.random() < 0.3:
        ray["origin"] = [rng.choice([-32768, 32767, 0]) for _ in range(3)]
    if rng.random() < 0.2:
        ray["axis"] = 3
    return ray


def edge_tri(rng, tri_id):
    tri = random_tri(rng, tri_id)
    choice = rng.randrange(4)
    if choice == 0:
        tri["v"][2] = list(tri["v"][1])
    elif choice == 1:
        tri["v"] = [[rng.choice([-32768, 32767]) for _ in range(3)] for _ in range(3)]
    elif choice == 2:
        tri["v"][1] = [tri["v"][0][i] + (tri["v"][2][i] - tri["v"][0][i]) // 2 for i in range(3)]
    return tri


def random_pair(rng, mix):
    tri_id = rng.randrange(1 << 16)
    ray_id = rng.randrange(256)
    roll = rng.random()
    if roll < mix:
        tri = random_tri(rng, tri_id, size=rng.choice([50, 500, 3000, 12000]))
        ray = aimed_ray(rng, ray_id, tri, miss_by=rng.choice([0, 0, 0.01, 0.1]))
    elif roll < mix + 0.15:
        tri = edge_tri(rng, tri_id)
        ray = edge_ray(rng, ray_id)
    else:
        tri = random_tri(rng, tri_id)
        ray, _ = random_ray(rng, ray_id)
    return ray, tri


# Command line

def ray_word(ray):
    return pack_ray(ray["id"], ray["origin"], ray["axis"], ray["shear"], ray["tmax"])


def tri_word(tri):
    return pack_tri(tri["v"], tri["id"])


def vector_line(ray, tri):
    tq, far_off, no_hit = ray_tq(ray["tmax"])
    replay = filter_replay(ray, tri)
    hit, dist = exact(ray, tri)
    return "%040x %035x %04x %d %d %d %d %08x" % (
        tri_word(tri), ray_word(ray), tq, far_off, no_hit, replay, hit, dist)


def command_vectors(args):
    rng = random.Random(args.seed)
    for _ in range(args.count):
        ray, tri = random_pair(rng, args.hits)
        print(vector_line(ray, tri))


def reference_distance(ray, tri):
    """Distance by rational arithmetic, rounded to FP32 by an independent path."""
    _, _, _, det, t = exact_terms(ray, tri)
    value = Fraction(abs(t), abs(det) * (1 << 14))
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    ulp = Fraction(2) ** (exponent - 23)
    units = value / ulp
    low = units.numerator // units.denominator
    rest = units - low
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and low % 2):
        low += 1
    if low == 1 << 24:
        low >>= 1
        exponent += 1
    return ((exponent + 127) << 23) | (low - (1 << 23))


def command_selftest(args):
    rng = random.Random(args.seed)
    failures = 0
    hits = 0
    settled = 0
    for _ in range(args.count):
        ray, tri = random_pair(rng, 0.6)
        hit, dist = exact(ray, tri)
        replay = filter_replay(ray, tri, slack=args.slack)
        if not replay:
            settled += 1
        if hit:
            hits += 1
            if not replay:
                failures += 1
                if failures <= 5:
                    print("filter settles a hit: ray %035x tri %040x" % (ray_word(ray), tri_word(tri)))
            if dist and dist != reference_distance(ray, tri):
                failures += 1
                if failures <= 5:
                    print("rounding differs: ray %035x tri %040x" % (ray_word(ray), tri_word(tri)))
    print("pairs %d hits %d settled %d failures %d" % (args.count, hits, settled, failures))
    if hits == 0 or settled == 0:
        print("SELFTEST FAIL: the sample reached no hit or no settled miss")
        return 1
    if failures:
        print("SELFTEST FAIL")
        return 1
    print("SELFTEST PASS")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description="Alloa-RTT reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="print test pairs with the expected verdicts")
    vectors.add_argument("--count", type=int, default=1000)
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--hits", type=float, default=0.5,
                         help="share of pairs aimed at their triangle")
    selftest = commands.add_parser("selftest", help="check the filter against the exact test")
    selftest.add_argument("--count", type=int, default=20000)
    selftest.add_argument("--seed", type=int, default=7)
    selftest.add_argument("--slack", type=int, default=0,
                          help="shrink the edge bounds (to show the check fails)")
    args = parser.parse_args(argv)
    if args.command == "vectors":
        command_vectors(args)
        return 0
    return command_selftest(args)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
