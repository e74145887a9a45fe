#!/usr/bin/env python3
"""Directed pairs for the tester bench, at the edges of the filter's bounds.

We place the triangle so that the tester's sheared coordinates are chosen
integers, then search for pairs where moving one bound by one unit would
change the verdict. The expected verdict of every pair comes from the model.
Lines have the format of `alloa_model.py vectors`.
"""

import argparse
import os
import random
import struct
import sys

# The model is imported in place, so we leave no bytecode in its folder
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import alloa_model as model  # noqa: E402

# Each knob moves one quantity of the filter by the given amount
KNOBS = [
    ("edge", 1), ("edge", -1),
    ("det", 1), ("det", -1),
    ("behind", 1), ("behind", -1),
    ("far_bound", 1), ("far_bound", -1),
    ("reach", 1), ("reach", -1),
    ("far", 1), ("far", -1),
    ("high", 1), ("high", -1),
]

# Depth shears Sz in Q1.14, and the depth Z that each gives for a translated z of a
SHEARS = {16384: lambda a: a, -32768: lambda a: -2 * a}


def edges(plane):
    """U, V, W, their bounds and ED of the plane coordinates."""
    (ax, ay), (bx, by), (cx, cy) = plane
    u = cx * by - cy * bx
    v = ax * cy - ay * cx
    w = bx * ay - by * ax
    eu = 6 * (abs(cx) + abs(by) + abs(cy) + abs(bx)) + 72
    ev = 6 * (abs(ax) + abs(cy) + abs(ay) + abs(cx)) + 72
    ew = 6 * (abs(bx) + abs(ay) + abs(by) + abs(ax)) + 72
    return (u, v, w), (eu, ev, ew), eu + ev + ew


def verdict(points, tq, far_off, knob=None, amount=0):
    """Replay verdict of the filter on sheared points, with one bound moved.

    The edge knob leaves ED alone, since the tester forms ED apart from the
    three edge bounds.
    """
    (u, v, w), (eu, ev, ew), ed = edges([(x, y) for x, y, _ in points])
    az, bz, cz = [z for _, _, z in points]
    if knob == "edge":
        eu, ev, ew = eu + amount, ev + amount, ew + amount
    if (u < -eu or v < -ev or w < -ew) and (u > eu or v > ev or w > ew):
        return False
    det = u + v + w
    if abs(det) <= ed + (amount if knob == "det" else 0):
        return True
    sign = 1 if det > 0 else -1
    t = u * az + v * bz + w * cz
    reach = max(abs(az), abs(bz), abs(cz)) + 5 + (amount if knob == "reach" else 0)
    k = (reach - 1).bit_length()
    et = 5 * (abs(u) + abs(v) + abs(w)) + (ed << k)
    if t * sign < -(et + (amount if knob == "behind" else 0)):
        return False
    if not far_off:
        t_low = t * sign - et - (amount if knob == "far_bound" else 0)
        d_high = abs(det) + ed + (amount if knob == "high" else 0)
        if 16 * t_low > tq * d_high + (amount if knob == "far" else 0):
            return False
    return True


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def tmax_for(tq):
    """An FP32 tmax whose tq, floor(tmax/2) + 1, is the one given."""
    bits = float_bits(float(2 * tq - 2))
    assert model.ray_tq(bits) == (tq, False, False)
    return bits


def records(rng, plane, depth_in, shear, tq, far_off):
    """Ray and triangle whose sheared points are plane[i] and depth(depth_in[i])."""
    axis = rng.randrange(4)
    kz = min(axis, 2)
    kx, ky = (kz + 1) % 3, (kz + 2) % 3
    # origin along kz that keeps every translated depth in 16 bits
    least = -32768 - 32 * min(depth_in)
    most = 32736 - 32 * max(depth_in)
    if least > most or least > 32767 or most < -32768:
        return None
    origin_z = rng.randint(max(least, -32768), min(most, 32767))
    vertices = []
    for (x, y), a in zip(plane, depth_in):
        vertex = [0, 0, 0]
        vertex[kx] = 32 * x + rng.randrange(32)
        vertex[ky] = 32 * y + rng.randrange(32)
        vertex[kz] = origin_z + 32 * a + rng.randrange(32)
        if not all(-32768 <= c <= 32767 for c in vertex):
            return None
        vertices.append(vertex)
    origin = [0, 0, 0]
    origin[kz] = origin_z
    tmax = float_bits(float("inf")) if far_off else tmax_for(tq)
    ray = {"id": rng.randrange(256), "origin": origin, "axis": axis,
           "shear": [0, 0, shear], "tmax": tmax}
    tri = {"v": vertices, "id": rng.randrange(1 << 16)}
    return ray, tri


def depth_range(shear):
    return (-2048, 2047) if shear == 16384 else (-4094, 4096)


def translated(shear, depth):
    """The translated z that gives a depth, or None."""
    if shear == 16384:
        return depth
    return None if depth % 2 else -depth // 2


def emit(rng, found, knob, plane, depths, shear, tq, far_off):
    """Keep the pair if the knob changes its verdict."""
    points = [(x, y, z) for (x, y), z in zip(plane, depths)]
    base = verdict(points, tq, far_off)
    if verdict(points, tq, far_off, *knob) == base:
        return False
    depth_in = [translated(shear, z) for z in depths]
    if None in depth_in:
        return False
    pair = records(rng, plane, depth_in, shear, tq, far_off)
    if pair is None:
        return False
    ray, tri = pair
    assert model.filter_replay(ray, tri) == base
    found[knob].append(pair)
    return True


def full(found, knobs, per_knob):
    return all(len(found[knob]) >= per_knob for knob in knobs)


def scanned_planes(rng, span):
    """Planes from random A, B and Cx, with Cy taking every value in the span."""
    a = (rng.randint(-span, span), rng.randint(-span, span))
    b = (rng.randint(-span, span), rng.randint(-span, span))
    cx = rng.randint(-span, span)
    for cy in range(-span, span + 1):
        yield [a, b, (cx, cy)]


def opposing_depths(rng, signs, sign, toward, shear, k):
    """Depths of size near 2^k - 5 that push T along or against the sign of det."""
    reach = (1 << k) - rng.choice([4, 5, 5, 6])
    if shear != 16384:
        reach -= reach % 2
    return [toward * sign * (s or 1) * reach for s in signs]


def search_edges(rng, found, per_knob, limit):
    """Edge functions one unit from their bounds."""
    knobs = [("edge", 1), ("edge", -1)]
    for _ in range(limit):
        if full(found, knobs, per_knob):
            return
        for plane in scanned_planes(rng, rng.choice([12, 20, 30, 60, 100])):
            (u, v, w), (eu, ev, ew), _ = edges(plane)
            if not {u + eu, v + ev, w + ew, eu - u, ev - v, ew - w} & {-1, 0}:
                continue
            shear = rng.choice(list(SHEARS))
            depths = [2 * rng.randint(-3, 3) for _ in range(3)]
            for knob in knobs:
                if len(found[knob]) < per_knob:
                    emit(rng, found, knob, plane, depths, shear, 0xFFFF, False)


def search_determinants(rng, found, per_knob, limit):
    """Determinants one unit from ED, with depths that cull once the sign is certain."""
    knobs = [("det", 1), ("det", -1)]
    for _ in range(limit):
        if full(found, knobs, per_knob):
            return
        for plane in scanned_planes(rng, rng.choice([30, 100, 400, 1023])):
            (u, v, w), (eu, ev, ew), ed = edges(plane)
            det = u + v + w
            if abs(det) - ed not in (0, 1):
                continue
            if (u < -eu or v < -ev or w < -ew) and (u > eu or v > ev or w > ew):
                continue
            sign = 1 if det > 0 else -1
            signs = [(e > 0) - (e < 0) for e in (u, v, w)]
            for shear in SHEARS:
                for k in range(3, 14):
                    for toward, tq in ((-1, 0xFFFF), (1, 1)):
                        depths = opposing_depths(rng, signs, sign, toward, shear, k)
                        low, high = depth_range(shear)
                        if min(depths) < low or max(depths) > high:
                            continue
                        for knob in knobs:
                            if len(found[knob]) < per_knob:
                                emit(rng, found, knob, plane, depths, shear, tq, False)


def unit_edge_plane(rng, span):
    """A plane with U = +-1, from B and C found by the extended Euclid method."""
    while True:
        bx, by = rng.randint(-span, span), rng.randint(-span, span)
        old_r, r, old_s, s_, old_t, t_ = by, -bx, 1, 0, 0, 1
        while r:
            q = old_r // r
            old_r, r = r, old_r - q * r
            old_s, s_ = s_, old_s - q * s_
            old_t, t_ = t_, old_t - q * t_
        if abs(old_r) != 1:
            continue
        # cx * by - cy * bx = old_r with cx = old_s, cy = old_t
        n = rng.randint(-3, 3)
        c = (old_s + n * bx, old_t + n * by)
        a = (rng.randint(-span, span), rng.randint(-span, span))
        return [a, (bx, by), c]


def search_behind(rng, found, per_knob, limit):
    """T * sign(det) + ET at 0 and -1, solved exactly through the unit edge U."""
    knobs = [("behind", 1), ("behind", -1)]
    for _ in range(limit):
        if full(found, knobs, per_knob):
            return
        plane = unit_edge_plane(rng, rng.choice([20, 40, 80, 150]))
        (u, v, w), (eu, ev, ew), ed = edges(plane)
        if abs(u) != 1 or max(abs(v), abs(w)) > 3000:
            continue
        if (u < -eu or v < -ev or w < -ew) and (u > eu or v > ev or w > ew):
            continue
        det = u + v + w
        if abs(det) <= ed:
            continue
        sign = 1 if det > 0 else -1
        shear = 16384
        if w == 0:
            continue
        for k in range(9, 13):
            most = (1 << k) - 5
            et = 5 * (abs(u) + abs(v) + abs(w)) + (ed << k)
            for _ in range(20):
                zb = rng.randint(-most, most)
                zc = round(-(et + sign * v * zb) / (sign * w))
                if abs(zc) > most:
                    continue
                for target in (0, -1):
                    rest = target - et - sign * (v * zb + w * zc)
                    za = rest * sign * u
                    depths = [za, zb, zc]
                    if (max(abs(z) for z in depths) + 4).bit_length() != k:
                        continue
                    for knob in knobs:
                        if len(found[knob]) < per_knob:
                            emit(rng, found, knob, plane, depths, shear, 0xFFFF, False)


def search_sweeps(rng, found, per_knob, limit):
    """k at its steps and the far compare one unit from equality, by sweeping one depth."""
    knobs = [("reach", 1), ("reach", -1), ("far", 1), ("far", -1),
             ("far_bound", 1), ("far_bound", -1), ("high", 1), ("high", -1)]
    for _ in range(limit):
        if full(found, knobs, per_knob):
            return
        span = rng.choice([20, 40, 80])
        plane = [(rng.randint(-span, span), rng.randint(-span, span)) for _ in range(3)]
        (u, v, w), (eu, ev, ew), ed = edges(plane)
        if (u < -eu or v < -ev or w < -ew) and (u > eu or v > ev or w > ew):
            continue
        det = u + v + w
        if abs(det) <= ed:
            continue
        sign = 1 if det > 0 else -1
        signs = [(e > 0) - (e < 0) for e in (u, v, w)]
        shear = rng.choice(list(SHEARS))
        k = rng.randint(4, 12)
        toward = rng.choice([-1, 1])
        depths = opposing_depths(rng, signs, sign, toward, shear, k)
        low, high = depth_range(shear)
        if min(depths) < low or max(depths) > high:
            continue
        sweep = rng.randrange(3)
        step = 1 if shear == 16384 else 2
        d_high = abs(det) + ed
        for z in range(low + (low % step), high + 1, step):
            depths[sweep] = z
            t = u * depths[0] + v * depths[1] + w * depths[2]
            reach = max(abs(d) for d in depths) + 5
            et = 5 * (abs(u) + abs(v) + abs(w)) + (ed << (reach - 1).bit_length())
            t_low = t * sign - et
            on_step = reach in (1 << (reach - 1).bit_length(), (1 << (reach - 2).bit_length()) + 1)
            tq = 0xFFFF
            if t_low > 0:
                tq, rest = divmod(16 * t_low, d_high)
                if d_high - rest <= 17:
                    tq, rest = tq + 1, rest - d_high
                if not 1 <= tq <= 0xFFFF or (rest > 17 and not on_step):
                    continue
            elif not on_step:
                continue
            for knob in knobs:
                if len(found[knob]) < per_knob:
                    emit(rng, found, knob, plane, depths, shear, tq, False)


def search_far(rng, found, per_knob, limit):
    """16 * Tlow one above tq * Dhigh, solved for one depth modulo Dhigh."""
    knobs = [("far", 1), ("far", -1)]
    for _ in range(limit):
        if full(found, knobs, per_knob):
            return
        span = rng.choice([30, 45, 60])
        plane = [(rng.randint(-span, span), rng.randint(-span, span)) for _ in range(3)]
        (u, v, w), (eu, ev, ew), ed = edges(plane)
        if (u < -eu or v < -ev or w < -ew) and (u > eu or v > ev or w > ew):
            continue
        det = u + v + w
        if abs(det) <= ed:
            continue
        sign = 1 if det > 0 else -1
        d_high = abs(det) + ed
        sweep = rng.randrange(3)
        slope = 16 * sign * (u, v, w)[sweep]
        try:
            inverse = pow(slope, -1, d_high)
        except ValueError:
            continue
        signs = [(e > 0) - (e < 0) for e in (u, v, w)]
        k = rng.randint(10, 12)
        depths = opposing_depths(rng, signs, sign, 1, 16384, k)
        reach = max(abs(d) for d in depths)
        et = 5 * (abs(u) + abs(v) + abs(w)) + (ed << (reach + 4).bit_length())
        depths[sweep] = 0
        base = 16 * (sign * (u * depths[0] + v * depths[1] + w * depths[2]) - et)
        for target in (1, 0):
            first = (target - base) * inverse % d_high
            for z in range(-reach + (first + reach) % d_high, reach + 1, d_high):
                depths[sweep] = z
                tq, rest = divmod(base + slope * z, d_high)
                if rest == target and 1 <= tq <= 0xFFFF:
                    for knob in knobs:
                        if len(found[knob]) < per_knob:
                            emit(rng, found, knob, plane, list(depths), 16384, tq, False)


def search(rng, per_knob, limit):
    found = {knob: [] for knob in KNOBS}
    search_edges(rng, found, per_knob, limit)
    search_determinants(rng, found, per_knob, limit)
    search_behind(rng, found, per_knob, limit)
    search_sweeps(rng, found, per_knob, limit)
    search_far(rng, found, per_knob, limit)
    return found


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--per-knob", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=6000,
                        help="most triangles to try in each search")
    args = parser.parse_args(argv)
    rng = random.Random(args.seed)
    found = search(rng, args.per_knob, args.limit)
    short = [knob for knob, pairs in found.items() if len(pairs) < args.per_knob]
    for knob, pairs in found.items():
        print("knob %-10s %+d: %d pairs" % (knob[0], knob[1], len(pairs)), file=sys.stderr)
    for pairs in found.values():
        for ray, tri in pairs:
            print(model.vector_line(ray, tri))
    if short:
        print("too few pairs for %s" % ", ".join("%s%+d" % knob for knob in short), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
