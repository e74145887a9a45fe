#!/usr/bin/env python3
"""Directed pairs for the exact unit bench, in the format of `alloa_model.py vectors`."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import alloa_model as model  # noqa: E402

FP32_INF = 0x7F800000


def factor_pair(rng, target, depth_limit=65535, shear_limit=32767):
    """(depth, shear) with depth * shear == target, or None."""
    candidates = []
    for shear in range(1, shear_limit + 1):
        if target % shear == 0 and target // shear <= depth_limit:
            candidates.append((target // shear, shear))
    return rng.choice(candidates) if candidates else None


def planar_pair(rng, depth, shear_z, kz=None, edge_hit=None, tmax=FP32_INF):
    """A ray and a triangle at constant depth that the ray meets inside.

    At constant depth a along the dominant axis, T = Sz*a*det exactly, so the
    distance is Sz*a / 2^14 whatever the other shears are.
    """
    if kz is None:
        kz = rng.randrange(3)
    kx, ky = (kz + 1) % 3, (kz + 2) % 3
    origin = [0, 0, 0]
    origin[kz] = -32768 if depth >= 0 else 32767
    origin[kx] = rng.randint(-2000, 2000)
    origin[ky] = rng.randint(-2000, 2000)
    plane = origin[kz] + depth
    assert -32768 <= plane <= 32767
    # Small shears keep the hit point near the origin's projection, and the
    # triangle is large enough to contain it.
    shear_x = rng.randint(-2000, 2000)
    shear_y = rng.randint(-2000, 2000)
    centre_x = origin[kx] + (shear_x * depth) // 16384
    centre_y = origin[ky] + (shear_y * depth) // 16384
    corners = [(-15000, -10000), (15000, -10000), (0, 18000)]
    if edge_hit == "vertex":
        corners = [(0, 0), (20000, 100), (100, 20000)]
    elif edge_hit == "edge":
        corners = [(-20000, 0), (20000, 0), (0, 20000)]
    vertices = []
    for dx, dy in corners:
        vertex = [0, 0, 0]
        vertex[kx] = model.clamp16(centre_x + dx)
        vertex[ky] = model.clamp16(centre_y + dy)
        vertex[kz] = plane
        vertices.append(vertex)
    if edge_hit in ("vertex", "edge"):
        # The hit point must sit exactly on the vertex or edge, so no shear.
        shear_x = shear_y = 0
        for vertex, (dx, dy) in zip(vertices, corners):
            vertex[kx] = origin[kx] + dx
            vertex[ky] = origin[ky] + dy
    ray = {"id": rng.randrange(256), "origin": origin, "axis": kz,
           "shear": [shear_x, shear_y, shear_z], "tmax": tmax}
    tri = {"v": vertices, "id": rng.randrange(1 << 16)}
    return ray, tri


def rounding_pairs(rng, count):
    """Ties to even in both directions, carries out of the significand, exact values.

    Random pairs seldom land on a tie, so we pick a 25-bit or longer target
    and split it into Sz and a depth. The model gives the expected verdict.
    """
    pairs = []
    kinds = ["tie_down", "tie_up", "carry", "exact", "just_above", "just_below"]
    while len(pairs) < count:
        kind = kinds[len(pairs) % len(kinds)]
        top = rng.randrange(1 << 23, 1 << 24)
        if kind == "tie_down":
            target = ((top & ~1) << 1) | 1
        elif kind == "tie_up":
            target = ((top | 1) << 1) | 1
        elif kind == "carry":
            target = (1 << 25) - 1
        elif kind == "exact":
            target = top
        elif kind == "just_above":
            target = (((top << 1) | 1) << 3) | 1
        else:
            target = (((top << 1) | 0) << 3) | 7
        found = factor_pair(rng, target)
        if found is None:
            continue
        depth, shear_z = found
        if rng.random() < 0.5:
            depth, shear_z = -depth, -shear_z
        pairs.append(planar_pair(rng, depth, shear_z))
    return pairs


def special_pairs(rng):
    """Zero distance, zero determinant, behind the origin, the edges and odd axes."""
    pairs = []
    for tmax in (FP32_INF, 0x00000000, 0x80000000, 0x7FC00000, 0xFFC00000):
        pairs.append(planar_pair(rng, 0, 16384, tmax=tmax))
        pairs.append(planar_pair(rng, 1000, 0, tmax=tmax))
    for _ in range(4):
        pairs.append(planar_pair(rng, -rng.randint(1, 30000), 16384))
        pairs.append(planar_pair(rng, rng.randint(1, 30000), -16384))
        pairs.append(planar_pair(rng, rng.randint(1, 30000), 16384, edge_hit="vertex"))
        pairs.append(planar_pair(rng, rng.randint(1, 30000), 16384, edge_hit="edge"))
        ray, tri = planar_pair(rng, rng.randint(1, 30000), rng.randint(1, 32767))
        tri["v"][2] = list(tri["v"][1])
        pairs.append((ray, tri))
        ray, tri = planar_pair(rng, rng.randint(1, 30000), rng.randint(1, 32767), kz=2)
        ray["axis"] = 3
        pairs.append((ray, tri))
    return pairs


def extreme_pairs(rng, count):
    """Coordinates and shears at the ends of their ranges, for the widest sums."""
    pairs = []
    ends = [-32768, 32767]
    for _ in range(count):
        tri = {"v": [[rng.choice(ends) for _ in range(3)] for _ in range(3)],
               "id": rng.randrange(1 << 16)}
        ray = {"id": rng.randrange(256), "origin": [rng.choice(ends) for _ in range(3)],
               "axis": rng.randrange(4), "shear": [rng.choice([-32768, 32767]) for _ in range(3)],
               "tmax": FP32_INF}
        pairs.append((ray, tri))
    return pairs


def boundary_pairs(rng, count, seed):
    """Hits from the model's own mix, repeated with tmax on and beside the distance."""
    pairs = []
    source = random.Random(seed)
    while len(pairs) < count:
        ray, tri = model.random_pair(source, 0.9)
        ray["tmax"] = FP32_INF
        hit, dist = model.exact(ray, tri)
        if not hit:
            continue
        for tmax in (dist, dist - 1, dist + 1):
            if 0 <= tmax < (1 << 31):
                copy = dict(ray)
                copy["tmax"] = tmax
                pairs.append((copy, tri))
    return pairs


def main(argv):
    parser = argparse.ArgumentParser(description="directed pairs for the exact unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=120,
                        help="pairs of each randomized kind")
    args = parser.parse_args(argv)
    rng = random.Random(args.seed)
    pairs = rounding_pairs(rng, args.count)
    pairs += special_pairs(rng)
    pairs += extreme_pairs(rng, args.count)
    pairs += boundary_pairs(rng, args.count, args.seed)
    rng.shuffle(pairs)
    for ray, tri in pairs:
        print(model.vector_line(ray, tri))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
