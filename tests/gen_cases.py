#!/usr/bin/env python3
"""Writes the case files of the top-level bench, tests/cases/NAME.hex."""

import argparse
import math
import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Record kinds and layout. A case file holds one 224-bit record per line: the kind in
# 223:216, the group instance or operation in 215:200, the idle cycles before a transfer
# in 199:184, the core-reset phase in 183:176, flags in 167:160 and the payload in 159:0.
KIND_RAY = 0x01
KIND_LEAF = 0x02
KIND_CTRL = 0x03
KIND_EXPECT = 0x04
KIND_HEADER = 0x10
KIND_TRAILER = 0x11
MAGIC = 0xA77A
WORD_HEX = 56
MAX_RECORDS = 32768
MAX_INSTANCES = 1024

# Control operations
OP_WAIT = 1
OP_WAIT_RAYS = 2
OP_WAIT_LEAVES = 3
OP_WAIT_DONE = 4
OP_HIT_READY = 5
OP_CORE_RESET = 6
OP_AXI_RESET = 7
OP_AXI_WRITE = 8
OP_AXI_READ = 9
OP_AXI_WRITE_READ = 11
OP_MARK = 12
OP_RATE = 13
OP_END = 14
OP_SEED = 15
OP_WATCHDOG = 16
OP_RELEASE = 17

# Read checks
READ_EQUAL = 0
READ_SAVE = 1
READ_EQUAL_VAR = 2
READ_ABOVE_VAR = 3
READ_AT_LEAST = 4
READ_AT_LEAST_VAR = 5
READ_AT_MOST_ELAPSED = 6
READ_EQUAL_IF_VAR_ZERO = 7
READ_AT_MOST = 9

# Rates of OP_RATE, and the least tests per cycle at full rate (the throughput goal)
RATE_FIGURE = 0
RATE_SHORT_GROUPS = 1
RATE_SINGLE_LEAVES = 2
RATE_LONG_LEAVES = 3
FULL_RATE = 15.8

# Variables of the bench
VAR_REWINDS = 0
VAR_BROADCASTS = 1
VAR_START = 2
VAR_TESTS = 3
VAR_CYCLES = 4
VAR_SPARE = 5

# First-ray offers of a reused group
EARLY_NONE = 0
EARLY_AT_ONCE = 1
EARLY_AT_RETIRE = 2

# hit_ready modes
READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2

# Registers
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_CYCLES = 0x010
REG_BROADCASTS = 0x014
REG_TESTS = 0x018
REG_REPLAYS = 0x01C
REG_REWINDS = 0x020
REG_RESULTS = 0x024
REG_HITS = 0x028
REG_SCRATCH = 0x02C
ID_VALUE = 0x52545401
PAUSE = 1
CLEAR = 2
OKAY = 0
SLVERR = 2

LANES = 16
GROUPS = 16
FP32_INF = 0x7F800000


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def in_range(point):
    return all(-32768 <= c <= 32767 for c in point)


# Records as the port carries them

def pack_ray_word(ray, ray_id, last):
    word = ray_id & 0xFF
    for i in range(3):
        word |= (ray.origin[i] & 0xFFFF) << (8 + 16 * i)
    word |= (ray.axis & 3) << 56
    for i, shear in enumerate(ray.shear):
        word |= (shear & 0xFFFF) << (58 + 16 * i)
    word |= (ray.tmax & 0xFFFFFFFF) << 106
    return word | (int(last) << 138)


def pack_tri_word(tri):
    word = 0
    for i, c in enumerate(c for vertex in tri.v for c in vertex):
        word |= (c & 0xFFFF) << (16 * i)
    return word | ((tri.id & 0xFFFF) << 144)


def hit_word(ray_id, hit, tri_id, dist):
    if not hit:
        return (ray_id & 0xFF) << 48
    return (dist & 0xFFFFFFFF) | ((tri_id & 0xFFFF) << 32) | ((ray_id & 0xFF) << 48) | (1 << 56)


class Ray:
    def __init__(self, origin, axis, shear, tmax):
        self.origin = [clamp16(c) for c in origin]
        self.axis = axis
        self.shear = [clamp16(s) for s in shear]
        self.tmax = tmax

    def direction(self):
        kz = 2 if self.axis == 3 else self.axis
        sx, sy, sz = self.shear
        d = [0.0, 0.0, 0.0]
        d[kz] = 16384.0 / sz if sz else 1e9
        d[(kz + 1) % 3] = sx / 16384.0 * d[kz]
        d[(kz + 2) % 3] = sy / 16384.0 * d[kz]
        return d

    def point(self, t):
        d = self.direction()
        return [self.origin[i] + t * d[i] for i in range(3)]


class Tri:
    def __init__(self, v, tri_id):
        self.v = [[clamp16(c) for c in vertex] for vertex in v]
        self.id = tri_id & 0xFFFF


class Null:
    pass


NULL = Null()


# Geometry

def unit(v):
    n = math.sqrt(sum(c * c for c in v)) or 1.0
    return [c / n for c in v]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def add(a, b, scale=1.0):
    return [a[i] + scale * b[i] for i in range(3)]


def basis(d):
    helper = [1.0, 0.0, 0.0] if abs(d[0]) < 0.8 else [0.0, 1.0, 0.0]
    e1 = unit(cross(d, helper))
    e2 = unit(cross(d, e1))
    return e1, e2


def aimed(origin, direction, tmax=FP32_INF, axis3=False):
    d = unit(direction)
    kz = max(range(3), key=lambda i: abs(d[i]))
    shear = [d[(kz + 1) % 3] / d[kz] * 16384, d[(kz + 2) % 3] / d[kz] * 16384, 16384 / d[kz]]
    axis = 3 if axis3 and kz == 2 else kz
    return Ray(origin, axis, shear, tmax)


def random_direction(rng):
    while True:
        d = [rng.gauss(0, 1) for _ in range(3)]
        if max(abs(c) for c in d) > 1e-3:
            return unit(d)


def plane_tri(rng, centre, normal_hint, size, tri_id, spread=0.4):
    """A triangle of about the given radius around centre, facing roughly along normal_hint."""
    n = unit(add(unit(normal_hint), [rng.uniform(-spread, spread) for _ in range(3)]))
    e1, e2 = basis(n)
    start = rng.uniform(0, 2 * math.pi)
    v = []
    for k in range(3):
        angle = start + k * 2 * math.pi / 3 + rng.uniform(-0.5, 0.5)
        radius = size * rng.uniform(0.6, 1.0)
        v.append(add(add(centre, e1, radius * math.cos(angle)), e2, radius * math.sin(angle)))
    if not all(in_range(p) for p in v):
        return None
    return Tri(v, tri_id)


def tri_on_ray(rng, ray, t, size, tri_id, lateral=0.0):
    d = unit(ray.direction())
    centre = ray.point(t)
    if lateral:
        e1, e2 = basis(d)
        angle = rng.uniform(0, 2 * math.pi)
        centre = add(add(centre, e1, lateral * math.cos(angle)), e2, lateral * math.sin(angle))
    return plane_tri(rng, centre, d, size, tri_id)


def random_tri(rng, tri_id, size=2000, centre=None):
    if centre is None:
        centre = [rng.randint(-30000, 30000) for _ in range(3)]
    return Tri([[centre[i] + rng.uniform(-size, size) for i in range(3)] for _ in range(3)], tri_id)


def bundle(rng, lanes, spacing, jitter=0.02, tmax=FP32_INF, centre=None, direction=None):
    """Near-parallel rays on a 4x4 grid across their direction; tile k holds grid cells 2k and 2k+1."""
    if direction is None:
        direction = random_direction(rng)
    d = unit(direction)
    if centre is None:
        centre = [rng.uniform(-6000, 6000) for _ in range(3)]
    e1, e2 = basis(d)
    rays = {}
    for lane in lanes:
        offset = add([0.0] * 3, e1, (lane % 4 - 1.5) * spacing)
        offset = add(offset, e2, (lane // 4 - 1.5) * spacing)
        origin = add(centre, offset)
        dir_lane = unit(add(d, [rng.uniform(-jitter, jitter) for _ in range(3)]))
        value = tmax(rng) if callable(tmax) else tmax
        rays[lane] = aimed(origin, dir_lane, value)
    return rays


class Case:
    def __init__(self, model, name, seed, summary):
        self.model = model
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.rays = []
        self.leaves = []
        self.ctrl = []
        self.expects = []
        self.instances = 0
        self.phase = 0
        self.next_id = 1
        self.group_cycle = 0
        self.zero_counts()
        self.ctrl_op(OP_SEED, seed & 0xFFFFFFFF or 1)

    def zero_counts(self):
        self.counts = {"tests": 0, "replays": 0, "results": 0, "hits": 0, "entries": 0}

    def tri_id(self):
        value = self.next_id
        self.next_id = (self.next_id * 75 + 74) % 65537 or 1
        return value & 0xFFFF

    def next_group(self):
        group = self.group_cycle
        self.group_cycle = (self.group_cycle + 1) % GROUPS
        return group

    def model_ray(self, ray, ray_id):
        return self.model.unpack_ray(pack_ray_word(ray, ray_id, False))

    def model_tri(self, tri):
        return self.model.unpack_tri(pack_tri_word(tri))

    def replays(self, rays, tri):
        return {lane: self.model.filter_replay(self.model_ray(ray, lane), self.model_tri(tri))
                for lane, ray in rays.items()}

    # Traffic

    def group(self, group, rays, leaves, ray_gaps=None, leaf_gaps=None, order=None, early=EARLY_NONE):
        """One group instance: rays {lane: Ray}, leaves a list of lists of Tri, or NULL last.

        With early set, the first ray is offered before the previous use of the group has
        delivered its results (at once, or when its first result leaves), and the hub must hold it."""
        assert rays and leaves
        instance = self.instances
        self.instances += 1
        lanes = order if order is not None else sorted(rays)
        assert sorted(lanes) == sorted(rays)
        for position, lane in enumerate(lanes):
            gap = ray_gaps(self.rng) if callable(ray_gaps) else (ray_gaps or 0)
            word = pack_ray_word(rays[lane], group * 16 + lane, position == len(lanes) - 1)
            flags = early if position == 0 else EARLY_NONE
            self.rays.append((instance, gap, self.phase, flags, word))

        triangles = []
        for number, leaf in enumerate(leaves):
            end = number == len(leaves) - 1
            if leaf is NULL:
                assert end
                gap = leaf_gaps(self.rng) if callable(leaf_gaps) else (leaf_gaps or 0)
                self.leaves.append((instance, gap, self.phase, group, 0b111, 0))
                continue
            assert leaf
            for position, tri in enumerate(leaf):
                last = position == len(leaf) - 1
                gap = leaf_gaps(self.rng) if callable(leaf_gaps) else (leaf_gaps or 0)
                flags = int(last) | (int(end) << 1)
                self.leaves.append((instance, gap, self.phase, group, flags, pack_tri_word(tri)))
                triangles.append(tri)
        self.counts["entries"] += sum(1 if leaf is NULL else len(leaf) for leaf in leaves)
        self.ctrl_op(OP_RELEASE, len(self.rays), len(self.leaves))

        model_tris = [self.model_tri(tri) for tri in triangles]
        for lane in sorted(rays):
            ray_id = group * 16 + lane
            ray = self.model_ray(rays[lane], ray_id)
            best = None
            for tri in model_tris:
                hit, dist = self.model.exact(ray, tri)
                if hit and (best is None or self.model.better((dist, tri["id"]), best)):
                    best = (dist, tri["id"])
                if self.model.filter_replay(ray, tri):
                    self.counts["replays"] += 1
            self.counts["tests"] += len(model_tris)
            self.counts["results"] += 1
            if best is not None:
                self.counts["hits"] += 1
                self.expects.append((instance, hit_word(ray_id, True, best[1], best[0])))
            else:
                self.expects.append((instance, hit_word(ray_id, False, 0, 0)))
        return instance

    # Control

    def ctrl_op(self, op, *args):
        args = list(args) + [0] * (5 - len(args))
        self.ctrl.append((op, [a & 0xFFFFFFFF for a in args]))

    def wait(self, cycles):
        self.ctrl_op(OP_WAIT, cycles)

    def wait_rays(self, count):
        self.ctrl_op(OP_WAIT_RAYS, count)

    def wait_leaves(self, count, timeout=0):
        self.ctrl_op(OP_WAIT_LEAVES, count, timeout)

    def wait_done(self):
        self.ctrl_op(OP_WAIT_DONE)

    def hit_ready(self, mode, chance=128):
        self.ctrl_op(OP_HIT_READY, mode, chance)

    def watchdog(self, cycles):
        self.ctrl_op(OP_WATCHDOG, cycles)

    def core_reset(self, cycles, cut=False):
        """With cut set, the reset is meant to meet a transfer at its first edge, and the run
        fails if none of its resets does."""
        self.ctrl_op(OP_CORE_RESET, cycles, int(cut))
        self.phase += 1
        self.zero_counts()

    def axi_reset(self, cycles):
        self.ctrl_op(OP_AXI_RESET, cycles)

    def write(self, addr, data, strb=0xF, resp=OKAY, nonblocking=False, aw=0, w=0, b=0):
        self.ctrl_op(OP_AXI_WRITE, addr, data, strb | (resp << 4) | (int(nonblocking) << 12),
                     aw | (w << 8) | (b << 16))

    def read(self, addr, expect=0, mask=0xFFFFFFFF, mode=READ_EQUAL, resp=OKAY, var=0,
             nonblocking=False, ar=0, r=0):
        self.ctrl_op(OP_AXI_READ, addr, expect, mask,
                     mode | (resp << 4) | (var << 8) | (int(nonblocking) << 12), ar | (r << 8))

    def write_read(self, addr, data, strb, old, new):
        self.ctrl_op(OP_AXI_WRITE_READ, addr, data, strb, old, new)

    def mark(self, var):
        self.ctrl_op(OP_MARK, var)

    def clear(self, pause=False):
        self.write(REG_CONTROL, CLEAR | int(pause))
        self.mark(VAR_START)
        self.zero_counts()

    def check_counters(self, rewinds_at_least=0, no_rewinds=False, paused=False):
        """At rest: every counter against the traffic since the last clear or reset."""
        c = self.counts
        self.wait_done()
        self.wait(24)
        self.read(REG_REWINDS, mode=READ_SAVE, var=VAR_REWINDS)
        if rewinds_at_least:
            self.read(REG_REWINDS, rewinds_at_least, mode=READ_AT_LEAST)
        if no_rewinds:
            self.read(REG_REWINDS, 0)
        self.read(REG_BROADCASTS, c["entries"], mode=READ_EQUAL_IF_VAR_ZERO, var=VAR_REWINDS)
        self.read(REG_BROADCASTS, c["entries"], mode=READ_AT_LEAST)
        self.read(REG_BROADCASTS, mode=READ_SAVE, var=VAR_BROADCASTS)
        self.read(REG_CYCLES, mode=READ_AT_LEAST_VAR, var=VAR_BROADCASTS)
        self.read(REG_CYCLES, mode=READ_AT_MOST_ELAPSED, var=VAR_START)
        self.read(REG_TESTS, c["tests"])
        self.read(REG_REPLAYS, c["replays"])
        self.read(REG_RESULTS, c["results"])
        self.read(REG_HITS, c["hits"])
        self.read(REG_STATUS, 0b0110 | (int(paused) << 3), mask=0xF)

    def end(self):
        self.ctrl_op(OP_END)

    # Output

    def lines(self):
        def word(kind, a=0, b=0, c=0, data=0):
            return (kind << 216) | ((a & 0xFFFF) << 200) | ((b & 0xFFFF) << 184) | ((c & 0xFFFFFF) << 160) | data

        records = [word(KIND_HEADER, MAGIC, 0, 0,
                        len(self.rays) | (len(self.leaves) << 32) | (len(self.ctrl) << 64)
                        | (len(self.expects) << 96) | (self.instances << 128))]
        for op, args in self.ctrl:
            data = 0
            for i, value in enumerate(args):
                data |= value << (32 * i)
            records.append(word(KIND_CTRL, op, 0, 0, data))
        for instance, gap, phase, flags, data in self.rays:
            records.append(word(KIND_RAY, instance, gap, (phase << 16) | flags, data))
        for instance, gap, phase, group, flags, data in self.leaves:
            records.append(word(KIND_LEAF, instance, gap, (phase << 16) | (group << 8) | flags, data))
        for instance, data in self.expects:
            records.append(word(KIND_EXPECT, instance, 0, 0, data))
        records.append(word(KIND_TRAILER, MAGIC, 0, 0, len(records) + 1))
        assert len(records) <= MAX_RECORDS, "%s: %d records" % (self.name, len(records))
        assert self.instances <= MAX_INSTANCES
        out = ["// generated by tests/gen_cases.py from fixed seeds; do not edit",
               "// %s: %s" % (self.name, self.summary),
               "// %d rays, %d leaf transfers, %d control operations, %d expected results"
               % (len(self.rays), len(self.leaves), len(self.ctrl), len(self.expects))]
        out += ["%0*x" % (WORD_HEX, r) for r in records]
        return out


# Shared traffic makers

def tmax_mix(rng):
    roll = rng.random()
    if roll < 0.6:
        return FP32_INF
    if roll < 0.9:
        return float_bits(rng.uniform(2000, 40000))
    return float_bits(rng.uniform(131000, 140000))


def clear_tri(case, rays, rng, far=(2800, 3400), depth=(1000, 16000), size=(900, 1500)):
    """A triangle beside the rays that no lane replays."""
    lanes = list(rays)
    for attempt in range(200):
        if attempt < 40:
            lane = rng.choice(lanes)
            tri = tri_on_ray(rng, rays[lane], rng.uniform(*depth), rng.uniform(*size), case.tri_id(),
                             lateral=rng.uniform(*far))
        else:
            tri = random_tri(rng, case.tri_id(), size=rng.uniform(*size) * 1.5)
        if tri is not None and not any(case.replays(rays, tri).values()):
            return tri
    raise RuntimeError("no clear triangle")


def hit_tri(case, rays, lane, rng, depth=(1000, 16000), size=(1000, 2500)):
    for _ in range(200):
        tri = tri_on_ray(rng, rays[lane], rng.uniform(*depth), rng.uniform(*size), case.tri_id())
        if tri is not None:
            return tri
    raise RuntimeError("no triangle on the ray")


def split_leaves(triangles, sizes):
    """Cut a triangle list into leaves; sizes() gives each leaf's length."""
    leaves = []
    position = 0
    while position < len(triangles):
        size = sizes()
        leaves.append(triangles[position:position + size])
        position += size
    return leaves


def mixed_tri(case, rays, rng):
    """Any of hits, near misses, clear misses, behind and beyond tmax, and edge cases."""
    lane = rng.choice(list(rays))
    ray = rays[lane]
    roll = rng.random()
    tri = None
    if roll < 0.3:
        tri = tri_on_ray(rng, ray, rng.uniform(50, 30000), rng.uniform(30, 3000), case.tri_id())
    elif roll < 0.45:
        size = rng.uniform(100, 2000)
        tri = tri_on_ray(rng, ray, rng.uniform(50, 30000), size, case.tri_id(),
                         lateral=size * rng.uniform(0.3, 1.2))
    elif roll < 0.55:
        tri = tri_on_ray(rng, ray, -rng.uniform(50, 8000), rng.uniform(100, 3000), case.tri_id())
    elif roll < 0.65:
        tri = random_tri(rng, case.tri_id(), size=rng.choice([10, 300, 3000, 20000]))
    elif roll < 0.75:
        tri = edge_tri(case, rays, rng)
    else:
        tri = tri_on_ray(rng, ray, rng.uniform(50, 30000), rng.uniform(30, 500), case.tri_id(),
                         lateral=rng.uniform(600, 4000))
    return tri or random_tri(rng, case.tri_id())


def edge_tri(case, rays, rng):
    """Degenerate, extreme, through-the-origin and shared-vertex triangles."""
    ray = rays[rng.choice(list(rays))]
    tri_id = case.tri_id()
    choice = rng.randrange(6)
    if choice == 0:
        p = [rng.randint(-30000, 30000) for _ in range(3)]
        return Tri([p, p, [p[0] + 500, p[1], p[2]]], tri_id)
    if choice == 1:
        return Tri([[rng.choice([-32768, 32767]) for _ in range(3)] for _ in range(3)], tri_id)
    if choice == 2:
        tri = tri_on_ray(rng, ray, 0.0, rng.uniform(200, 2000), tri_id)
        return tri
    if choice == 3:
        a = [rng.randint(-20000, 20000) for _ in range(3)]
        b = [rng.randint(-20000, 20000) for _ in range(3)]
        mid = [(a[i] + b[i]) // 2 for i in range(3)]
        return Tri([a, mid, b], tri_id)
    if choice == 4:
        tri = tri_on_ray(rng, ray, rng.uniform(100, 5000), rng.uniform(200, 2000), tri_id)
        if tri is not None:
            tri.v[rng.randrange(3)] = list(ray.origin)
        return tri
    return Tri([list(ray.origin), list(ray.origin), list(ray.origin)], tri_id)


def edge_ray(rng, ray):
    """The same ray with an unusual tmax, shear, origin or axis code."""
    roll = rng.randrange(8)
    if roll == 0:
        ray.tmax = rng.choice([0x00000000, 0x80000000, 0x7FC00000, 0xFFC00000, 0x00000001,
                               0xFF800000, float_bits(-5.0)])
    elif roll == 1:
        ray.tmax = rng.choice([float_bits(131069.0), float_bits(131070.0), float_bits(131068.0),
                               float_bits(0.5), float_bits(2.0), float_bits(65535.5)])
    elif roll == 2:
        ray.shear = [rng.choice([-32768, 32767, 0, 16384, -16384]) for _ in range(3)]
    elif roll == 3:
        ray.origin = [rng.choice([-32768, 32767, 0]) for _ in range(3)]
    elif roll == 4 and ray.axis == 2:
        ray.axis = 3
    return ray


def random_rays(rng, lanes):
    rays = {}
    for lane in lanes:
        origin = [rng.randint(-20000, 20000) for _ in range(3)]
        ray = aimed(origin, random_direction(rng), tmax_mix(rng), axis3=rng.random() < 0.3)
        if rng.random() < 0.15:
            ray = edge_ray(rng, ray)
        rays[lane] = ray
    return rays


def random_lanes(rng):
    roll = rng.random()
    if roll < 0.4:
        return list(range(LANES))
    if roll < 0.6:
        return sorted(rng.sample(range(LANES), rng.randint(1, 4)))
    return sorted(rng.sample(range(LANES), rng.randint(1, LANES)))


def workload_group(case, rng, triangles, leaf_sizes, tile_budget):
    """16 parallel rays and a triangle stream that keeps each tile under one replay per 16 triangles."""
    group = case.next_group()
    rays = bundle(rng, range(LANES), spacing=6000, tmax=lambda r: FP32_INF if r.random() < 0.8
                  else float_bits(r.uniform(6000, 25000)))
    tris = []
    while len(tris) < triangles:
        for tile in range(8):
            tile_budget[tile] = min(tile_budget[tile] + 1.0 / 16 * 0.75, 1.5)
        tri = None
        ready = [lane for lane in rays if tile_budget[lane // 2] >= 1.0]
        if ready and rng.random() < 0.35:
            lane = rng.choice(ready)
            candidate = hit_tri(case, rays, lane, rng, size=(1000, 2000))
            cost = [0] * 8
            for other, flag in case.replays(rays, candidate).items():
                cost[other // 2] += flag
            if all(cost[k] <= tile_budget[k] for k in range(8)):
                for k in range(8):
                    tile_budget[k] -= cost[k]
                tri = candidate
        tris.append(tri or clear_tri(case, rays, rng))
    case.group(group, rays, split_leaves(tris, leaf_sizes))


def replay_burst_group(case, rng, pattern, spacing=250, depth=(2000, 12000)):
    """Rays close together; pattern is a string, 'c' for a clear miss, 'w' for a triangle across
    every ray, 't' for one across the two rays of a random tile, 'n' for a near miss by one edge."""
    rays = bundle(rng, range(LANES), spacing=spacing, jitter=0.002)
    middle = [(a + b) / 2 for a, b in zip(rays[5].origin, rays[10].origin)]
    centre_ray = Ray(middle, rays[5].axis, rays[5].shear, rays[5].tmax)
    tris = []
    for code in pattern:
        tri = None
        for _ in range(20):
            if code == "w":
                tri = tri_on_ray(rng, centre_ray, rng.uniform(*depth), spacing * rng.uniform(6, 10), case.tri_id())
            elif code == "t":
                tile = rng.randrange(8)
                a, b = rays[2 * tile], rays[2 * tile + 1]
                mid = Ray([(x + y) / 2 for x, y in zip(a.origin, b.origin)], a.axis, a.shear, a.tmax)
                tri = tri_on_ray(rng, mid, rng.uniform(*depth), spacing * 1.3, case.tri_id())
            elif code == "n":
                lane = rng.randrange(LANES)
                size = rng.uniform(300, 1500)
                tri = tri_on_ray(rng, rays[lane], rng.uniform(*depth), size, case.tri_id(),
                                 lateral=size * rng.uniform(0.5, 1.05))
            else:
                tri = clear_tri(case, rays, rng, far=(6000, 9000), size=(1200, 2000))
            if tri is not None:
                break
        tris.append(tri or random_tri(rng, case.tri_id()))
    return rays, tris


# Cases

def case_smoke(model):
    case = Case(model, "smoke", 101, "a few groups with hits and misses, a null-ended group, a 12-ray group")
    rng = case.rng
    case.watchdog(2000)
    case.hit_ready(READY_HIGH)
    case.read(REG_ID, ID_VALUE)

    rays = bundle(rng, range(LANES), spacing=6000)
    tris = [hit_tri(case, rays, lane, rng) for lane in range(0, LANES, 3)]
    tris += [clear_tri(case, rays, rng) for _ in range(6)]
    rng.shuffle(tris)
    case.group(case.next_group(), rays, [tris[:8], tris[8:]])

    rays = bundle(rng, range(12), spacing=6000)
    tris = [hit_tri(case, rays, lane, rng) for lane in range(0, 12, 2)]
    tris += [mixed_tri(case, rays, rng) for _ in range(5)]
    case.group(case.next_group(), rays, [tris])

    rays = random_rays(rng, [1, 4, 9, 15])
    tris = [mixed_tri(case, rays, rng) for _ in range(7)]
    case.group(case.next_group(), rays, [tris[:3], tris[3:], NULL])

    rays = random_rays(rng, [0, 2, 3, 7])
    case.group(case.next_group(), rays, [NULL])

    # Tied distances: the later commit must win once and lose once
    rays = bundle(rng, range(LANES), spacing=6000)
    tris = [hit_tri(case, rays, lane, rng) for lane in range(LANES)]
    tris[3].id = 0x4000
    tris[8].id = 0x0400
    tris.insert(4, Tri(tris[3].v, 0x3FFF))
    tris.insert(10, Tri(tris[9].v, 0x0401))
    case.group(case.next_group(), rays, [tris[:6], tris[6:12], tris[12:]], order=list(range(15, -1, -1)))

    case.check_counters()
    case.end()
    return case


def case_random(model):
    case = Case(model, "random", 202, "random rays, leaves of 1 to 40 triangles, random gaps and hit_ready")
    rng = case.rng
    case.watchdog(70000)
    case.hit_ready(READY_RANDOM, 150)
    for number in range(36):
        rays = random_rays(rng, random_lanes(rng))
        if rng.random() < 0.08:
            leaves = [NULL]
        else:
            count = rng.randint(1, 120)
            tris = [mixed_tri(case, rays, rng) for _ in range(count)]
            for position in range(1, count):
                if rng.random() < 0.05:
                    tris[position] = Tri(tris[rng.randrange(position)].v, case.tri_id())
            leaves = split_leaves(tris, lambda: rng.randint(1, 40))
            if rng.random() < 0.1:
                leaves.append(NULL)
        order = list(rays)
        rng.shuffle(order)
        case.group(case.next_group(), rays, leaves, order=order,
                   ray_gaps=lambda r: r.choice([0, 0, 0, 1, 2, 5, 30]),
                   leaf_gaps=lambda r: r.choice([0] * 12 + [1, 2, 3, 10]))
        if number == 12:
            case.hit_ready(READY_RANDOM, 40)
        if number == 24:
            case.hit_ready(READY_RANDOM, 230)
    case.wait_rays(len(case.rays))
    case.hit_ready(READY_HIGH)
    case.check_counters()
    case.end()
    return case


def case_workload(model):
    case = Case(model, "workload", 303, "sustained traffic for the throughput figure and power")
    rng = case.rng
    case.watchdog(14000)
    case.hit_ready(READY_HIGH)
    budget = [1.0] * 8
    for _ in range(40):
        workload_group(case, rng, rng.randint(32, 256), lambda: rng.randint(4, 32), budget)
    case.check_counters(no_rewinds=True)
    case.read(REG_TESTS, mode=READ_SAVE, var=VAR_TESTS)
    case.read(REG_CYCLES, mode=READ_SAVE, var=VAR_CYCLES)
    case.ctrl_op(OP_RATE, VAR_TESTS, VAR_CYCLES, RATE_FIGURE)
    case.end()
    return case


def case_replay(model):
    case = Case(model, "replay", 404, "replay bursts that fill the tiles' queues, refusals and rewinds")
    rng = case.rng
    case.watchdog(45000)
    case.hit_ready(READY_HIGH)
    patterns = ["c" * 10 + "w" * 12 + "c" * 20,
                "w" * 30,
                "cwcwcwwwcwwwwwwcccc" + "t" * 16,
                "t" * 24 + "c" * 8 + "n" * 12,
                "ccccccccwwwwwwwwww",
                "n" * 40,
                "w" * 6 + "c" * 30 + "w" * 10,
                "tttttttttttt" + "wwwwwwwwwwww"]
    for round_number in range(3):
        for pattern in patterns:
            group = case.next_group()
            rays, tris = replay_burst_group(case, rng, pattern)
            case.group(group, rays, split_leaves(tris, lambda: rng.randint(3, 20)))
    case.check_counters(rewinds_at_least=1)
    case.end()
    return case


def case_backpressure(model):
    case = Case(model, "backpressure", 505, "long hit_ready low periods with traffic behind")
    rng = case.rng
    case.watchdog(30000)
    case.hit_ready(READY_HIGH)
    for number in range(30):
        rays = random_rays(rng, random_lanes(rng)) if number % 3 else bundle(rng, range(LANES), 6000)
        tris = [mixed_tri(case, rays, rng) for _ in range(rng.randint(4, 60))]
        case.group(case.next_group(), rays, split_leaves(tris, lambda: rng.randint(1, 24)))
    case.wait_leaves(40)
    case.hit_ready(READY_LOW)
    case.wait(600)
    case.hit_ready(READY_HIGH)
    case.wait(5)
    case.hit_ready(READY_LOW)
    case.wait(900)
    case.hit_ready(READY_RANDOM, 20)
    case.wait(700)
    case.hit_ready(READY_LOW)
    case.wait(300)
    case.hit_ready(READY_HIGH)
    case.wait(1)
    case.hit_ready(READY_LOW)
    case.wait(400)
    case.hit_ready(READY_RANDOM, 128)
    case.check_counters()
    case.end()
    return case


def case_reset_core(model):
    case = Case(model, "reset_core", 606, "core reset in mid-traffic; the AXI side keeps its state; resets of "
                "one to six cycles across full-rate traffic; resets that cut a 300-triangle leaf")
    rng = case.rng
    case.watchdog(20000)
    case.hit_ready(READY_RANDOM, 180)
    case.write(REG_SCRATCH, 0x5A5AC3C3)

    def traffic(groups):
        for _ in range(groups):
            rays = random_rays(rng, random_lanes(rng)) if rng.random() < 0.5 else bundle(rng, range(LANES), 6000)
            tris = [mixed_tri(case, rays, rng) for _ in range(rng.randint(5, 50))]
            case.group(case.next_group(), rays, split_leaves(tris, lambda: rng.randint(1, 20)))

    traffic(8)
    case.wait_leaves(len(case.leaves) // 2)

    # New traffic is released while the reset is held, so a ray is offered in its first cycle after
    case.core_reset(40)
    case.mark(VAR_START)
    traffic(8)
    case.wait(4)
    case.read(REG_STATUS, 1, mask=1)
    case.read(REG_TESTS, 0)
    case.read(REG_SCRATCH, 0x5A5AC3C3)
    case.wait_leaves(len(case.leaves) - 30)

    case.hit_ready(READY_LOW)
    case.core_reset(8)
    case.mark(VAR_START)
    case.hit_ready(READY_HIGH)
    traffic(10)
    case.check_counters()
    case.read(REG_SCRATCH, 0x5A5AC3C3)
    part_resets_in_stream(case)
    part_reset_cuts_long_leaf(case)
    case.end()
    return case


def part_resets_in_stream(case, lengths=(1, 1, 2, 3, 4, 6)):
    """Core resets of one cycle and longer while rays and leaves stream at full rate.

    Each reset cuts either the rays or a 48-triangle leaf, so it meets a transfer at its
    first edge, which it clears, and the transfers still offered run into the reset. The
    next groups' rays are offered from the first reset edge on and their leaves as soon as
    the rays are in, and they must come out right."""
    rng = case.rng
    for number, length in enumerate(lengths):
        ray_start = len(case.rays)
        for index in range(6):
            rays = bundle(rng, range(LANES), spacing=6000)
            tris = [clear_tri(case, rays, rng) for _ in range(rng.randint(6, 12))]
            tris.append(hit_tri(case, rays, rng.randrange(LANES), rng))
            leaves = split_leaves(tris, lambda: rng.randint(1, 4))
            if index == 2:
                long_start = len(case.leaves)
                leaves.insert(0, [clear_tri(case, rays, rng) for _ in range(48)])
            case.group(case.next_group(), rays, leaves)
        if number % 2:
            case.wait_rays(ray_start + rng.randint(20, 60))
        else:
            case.wait_leaves(long_start + rng.randint(10, 30))
        case.core_reset(length, cut=True)
        for _ in range(2):
            rays = random_rays(rng, random_lanes(rng))
            tris = [mixed_tri(case, rays, rng) for _ in range(rng.randint(2, 10))]
            case.group(case.next_group(), rays, split_leaves(tris, lambda: rng.randint(1, 6)))
        case.wait_done()
    case.check_counters()


def part_reset_cuts_long_leaf(case, cuts=((511, 1), (512, 4), (513, 2), (514, 3))):
    """Core resets while a one-ray group's 300-triangle leaf streams, each at the given number
    of cycles after the leaf's first entry was taken, with a new two-triangle leaf at once
    behind it.

    The reset and the one-triangle group ahead of the loop make the leaf fill bank 0 first.
    If bank 0 is read only once it holds 256 entries, the reader turns to bank 1 just before
    the reset, and the new leaf is written to bank 1 at addresses read within the last 17
    cycles. The write is safe because the reset empties the reader's window."""
    rng = case.rng
    case.wait_done()
    case.core_reset(2)
    rays = bundle(rng, [0], spacing=6000)
    case.group(case.next_group(), rays, [[hit_tri(case, rays, 0, rng)]])
    for offset, length in cuts:
        case.wait_done()
        rays = bundle(rng, [0], spacing=6000)
        start = len(case.leaves)
        case.group(case.next_group(), rays, [[clear_tri(case, rays, rng) for _ in range(300)]])
        case.wait_leaves(start + 1)
        case.wait(offset)
        case.core_reset(length)
        rays = bundle(rng, [0], spacing=6000)
        case.group(case.next_group(), rays, [[hit_tri(case, rays, 0, rng) for _ in range(2)]])
    case.check_counters()


def case_reset_axi(model):
    case = Case(model, "reset_axi", 707, "AXI reset in mid-traffic and mid-transaction")
    rng = case.rng
    case.watchdog(20000)
    case.hit_ready(READY_RANDOM, 200)
    case.write(REG_SCRATCH, 0x13572468)
    for _ in range(16):
        rays = random_rays(rng, random_lanes(rng))
        tris = [mixed_tri(case, rays, rng) for _ in range(rng.randint(10, 60))]
        case.group(case.next_group(), rays, split_leaves(tris, lambda: rng.randint(1, 30)))

    case.wait_leaves(60)
    case.write(REG_SCRATCH, 0xDEADBEEF, nonblocking=True, aw=0, w=30)
    case.wait(8)
    case.axi_reset(6)
    case.read(REG_SCRATCH, 0)
    case.read(REG_CONTROL, 0)

    case.wait_leaves(200)
    case.write(REG_CONTROL, PAUSE)
    case.read(REG_CONTROL, PAUSE)
    case.wait(60)
    case.read(REG_STATUS, 0b1000, mask=0b1000)
    case.read(REG_SCRATCH, 0, nonblocking=True, r=40)
    case.wait(10)
    case.axi_reset(5)
    case.write(REG_SCRATCH, 0x0F0F0F0F)
    case.read(REG_CONTROL, 0)
    case.read(REG_SCRATCH, 0x0F0F0F0F)

    case.wait_leaves(400)
    case.write(REG_SCRATCH, 0x11111111, nonblocking=True, aw=20, w=0)
    case.wait(6)
    case.axi_reset(4)
    case.write(REG_SCRATCH, 0x22222222, aw=0, w=3)
    case.read(REG_SCRATCH, 0x22222222)
    case.mark(VAR_SPARE)
    case.check_counters()
    case.end()
    return case


def light_traffic(case, rng, groups, triangles=(8, 40)):
    for _ in range(groups):
        rays = random_rays(rng, random_lanes(rng))
        tris = [mixed_tri(case, rays, rng) for _ in range(rng.randint(*triangles))]
        case.group(case.next_group(), rays, split_leaves(tris, lambda: rng.randint(1, 16)))


def case_axi(model):
    case = Case(model, "axi", 808, "registers, strobes, errors, simultaneous access, CLEAR and PAUSE")
    rng = case.rng
    case.watchdog(17000)
    case.hit_ready(READY_HIGH)

    # Reset values
    case.read(REG_ID, ID_VALUE)
    case.read(REG_CONTROL, 0)
    case.read(REG_STATUS, 0b0110)
    for reg in (REG_CYCLES, REG_BROADCASTS, REG_TESTS, REG_REPLAYS, REG_REWINDS, REG_RESULTS, REG_HITS,
                REG_SCRATCH):
        case.read(reg, 0)

    # Unmapped and read-only
    for addr in (0x00C, 0x030, 0x034, 0x100, 0x800, 0xFFC):
        case.read(addr, 0, resp=SLVERR)
        case.write(addr, 0xFFFFFFFF, resp=SLVERR)
    for reg in (REG_ID, REG_STATUS, REG_CYCLES, REG_BROADCASTS, REG_TESTS, REG_REPLAYS, REG_REWINDS,
                REG_RESULTS, REG_HITS):
        case.write(reg, 0xFFFFFFFF, resp=SLVERR)
    case.read(REG_ID, ID_VALUE)
    case.read(REG_STATUS, 0b0110)
    case.read(REG_TESTS, 0)
    case.read(REG_CONTROL, 0)
    case.read(REG_SCRATCH, 0)

    # SCRATCH strobes and channel order
    case.write(REG_SCRATCH, 0x11223344)
    case.read(REG_SCRATCH, 0x11223344)
    case.write(REG_SCRATCH, 0xAABBCCDD, strb=0b0101, aw=3, w=0)
    case.read(REG_SCRATCH, 0x11BB33DD, ar=2)
    case.write(REG_SCRATCH, 0x55667788, strb=0b1010, aw=0, w=4, b=3)
    case.read(REG_SCRATCH, 0x55BB77DD, r=5)
    case.write(REG_SCRATCH, 0xFFFFFFFF, strb=0)
    case.read(REG_SCRATCH, 0x55BB77DD)
    for byte in range(4):
        case.write(REG_SCRATCH, 0xC0 + byte << (8 * byte), strb=1 << byte, aw=byte, w=3 - byte)
    case.read(REG_SCRATCH, 0xC3C2C1C0)
    case.write(REG_SCRATCH, 0x00000001, strb=0b1110)
    case.read(REG_SCRATCH, 0x000000C0)
    case.write(REG_SCRATCH, 0x80000000, b=12)
    case.read(REG_SCRATCH, 0x80000000, r=9)

    # Write and read of one register in one cycle
    case.write_read(REG_SCRATCH, 0x0BADF00D, 0xF, 0x80000000, 0x0BADF00D)
    case.read(REG_SCRATCH, 0x0BADF00D)
    case.write_read(REG_SCRATCH, 0x12345678, 0b0011, 0x0BADF00D, 0x0BAD5678)
    case.write_read(REG_CONTROL, PAUSE, 0xF, 0, PAUSE)
    case.write_read(REG_CONTROL, 0, 0xF, PAUSE, 0)

    # CONTROL strobes
    case.write(REG_CONTROL, PAUSE, strb=0b1110)
    case.read(REG_CONTROL, 0, mask=3)
    case.write(REG_CONTROL, CLEAR, strb=0)
    case.read(REG_CONTROL, 0, mask=3)

    # Counting, then CLEAR at rest
    case.mark(VAR_START)
    light_traffic(case, rng, 6)
    case.check_counters()
    case.write(REG_CONTROL, CLEAR)
    case.read(REG_CONTROL, 0)
    for reg in (REG_CYCLES, REG_BROADCASTS, REG_TESTS, REG_REPLAYS, REG_REWINDS, REG_RESULTS, REG_HITS):
        case.read(reg, 0)
    case.mark(VAR_START)
    case.zero_counts()

    # Counters advance while a long group streams
    group = case.next_group()
    rays = bundle(rng, range(LANES), spacing=6000)
    start = len(case.leaves)
    case.group(group, rays, split_leaves([clear_tri(case, rays, rng) for _ in range(240)], lambda: 24))
    case.wait_leaves(start + 60)
    case.read(REG_TESTS, mode=READ_SAVE, var=VAR_SPARE)
    case.wait(16)
    case.read(REG_TESTS, mode=READ_ABOVE_VAR, var=VAR_SPARE)
    case.read(REG_BROADCASTS, mode=READ_SAVE, var=VAR_SPARE)
    case.wait(16)
    case.read(REG_BROADCASTS, mode=READ_ABOVE_VAR, var=VAR_SPARE)
    light_traffic(case, rng, 3, (30, 60))
    case.check_counters()

    # PAUSE holds the broadcast while the ports fill
    case.clear(pause=True)
    case.read(REG_CONTROL, PAUSE)
    first_leaf = len(case.leaves)
    light_traffic(case, rng, 4, (20, 50))
    case.wait_leaves(first_leaf + 20)
    case.wait(80)
    case.read(REG_BROADCASTS, 0)
    case.read(REG_TESTS, 0)
    case.read(REG_STATUS, 0b1000, mask=0b1011)
    case.wait(200)
    case.read(REG_BROADCASTS, 0)
    case.read(REG_CYCLES, 0)
    case.write(REG_CONTROL, 0)
    case.wait(150)
    case.write(REG_CONTROL, PAUSE)
    case.wait(40)
    case.read(REG_BROADCASTS, mode=READ_SAVE, var=VAR_SPARE)
    case.read(REG_STATUS, 0b1000, mask=0b1000)
    case.wait(150)
    case.read(REG_BROADCASTS, mode=READ_EQUAL_VAR, var=VAR_SPARE)
    case.read(REG_CYCLES, mode=READ_AT_LEAST_VAR, var=VAR_SPARE)
    case.write(REG_CONTROL, 0)
    case.read(REG_STATUS, 0, mask=0b1000, ar=20)
    case.check_counters()

    # One buffered leaf read without a gap: CYCLES equals BROADCASTS
    case.clear(pause=True)
    group = case.next_group()
    rays = bundle(rng, range(LANES), spacing=6000)
    case.group(group, rays, [[clear_tri(case, rays, rng) for _ in range(100)]])
    case.wait_leaves(len(case.leaves), timeout=600)
    case.wait(60)
    case.write(REG_CONTROL, 0)
    case.check_counters(no_rewinds=True)
    case.read(REG_BROADCASTS, 100)
    case.read(REG_CYCLES, 100)
    case.read(REG_SCRATCH, 0x0BAD5678)
    case.end()
    return case


def tile_pair_tri(case, rays, tile, rng, depth):
    """A triangle across both rays of one tile and clear of the others."""
    a, b = rays[2 * tile], rays[2 * tile + 1]
    mid = Ray([(x + y) / 2 for x, y in zip(a.origin, b.origin)], a.axis, a.shear, a.tmax)
    for _ in range(40):
        tri = tri_on_ray(rng, mid, rng.uniform(*depth), 1500, case.tri_id())
        if tri is None:
            continue
        flags = case.replays(rays, tri)
        if flags[2 * tile] and flags[2 * tile + 1] and sum(flags.values()) == 2:
            return tri
    raise RuntimeError("no tile-pair triangle")


def paired_bundle(rng, spacing_pair=600, spacing_tile=8000, tmax=FP32_INF):
    """Rays in pairs: the two rays of a tile close together, tiles far apart."""
    d = random_direction(rng)
    e1, e2 = basis(d)
    centre = [rng.uniform(-3000, 3000) for _ in range(3)]
    rays = {}
    for lane in range(LANES):
        tile = lane // 2
        offset = add(add([0.0] * 3, e1, (tile % 4 - 1.5) * spacing_tile), e2, (tile // 4 - 0.5) * spacing_tile)
        offset = add(offset, e1, (lane % 2 - 0.5) * spacing_pair)
        rays[lane] = aimed(add(centre, offset), d, tmax)
    return rays


def case_review(model):
    case = Case(model, "review", 909, "design-review sequences")
    rng = case.rng
    case.watchdog(26000)
    case.hit_ready(READY_HIGH)

    # Four consecutive double replays in one tile, for every tile
    for tile in range(8):
        rays = paired_bundle(rng)
        group = case.next_group()
        tris = [clear_tri(case, rays, rng) for _ in range(6)]
        tris += [tile_pair_tri(case, rays, tile, rng, (2000, 9000)) for _ in range(4)]
        tris += [clear_tri(case, rays, rng) for _ in range(3)]
        if tile % 2:
            tris += [tile_pair_tri(case, rays, tile, rng, (2000, 9000)) for _ in range(5)]
        case.group(group, rays, [tris])

    # Two commits to one ray one cycle apart with tied distances, during the previous group's retire
    for variant in range(8):
        group = case.next_group()
        rays = bundle(rng, range(LANES), spacing=6000)
        tris = [clear_tri(case, rays, rng) for _ in range(4)]
        tris += [hit_tri(case, rays, lane, rng) for lane in rng.sample(range(LANES), 4)]
        case.group(group, rays, [tris])

        group = case.next_group()
        rays = bundle(rng, range(LANES), spacing=6000)
        lane = rng.randrange(LANES)
        tri = hit_tri(case, rays, lane, rng)
        low, high = sorted(rng.sample(range(1, 65536), 2))
        first = Tri(tri.v, high if variant % 2 == 0 else low)
        second = Tri(tri.v, low if variant % 2 == 0 else high)
        ties = [first, second]
        if variant >= 6:
            ties.append(Tri(tri.v, (low + high) // 2))
        tris = [clear_tri(case, rays, rng) for _ in range(variant % 6)]
        tris += ties + [clear_tri(case, rays, rng) for _ in range(3)]
        case.group(group, rays, [tris])

    # A group ID reused right after its results; some reuses offer their first ray early
    for number, early in enumerate([EARLY_NONE, EARLY_AT_RETIRE, EARLY_NONE, EARLY_AT_RETIRE,
                                    EARLY_NONE, EARLY_AT_ONCE, EARLY_AT_RETIRE]):
        rays = random_rays(rng, random_lanes(rng))
        tris = [mixed_tri(case, rays, rng) for _ in range(rng.randint(1, 12))]
        if number == 4:
            tris = [mixed_tri(case, rays, rng) for _ in range(80)]
        case.group(7, rays, split_leaves(tris, lambda: rng.randint(1, 16)), early=early)

    # A 12-ray group
    rays = bundle(rng, range(12), spacing=6000)
    tris = [hit_tri(case, rays, lane, rng) for lane in range(12)] + [clear_tri(case, rays, rng) for _ in range(10)]
    rng.shuffle(tris)
    case.group(case.next_group(), rays, split_leaves(tris, lambda: 7))

    # Mixed leaf sizes 12 and 4 alternating
    for _ in range(3):
        group = case.next_group()
        rays = bundle(rng, range(LANES), spacing=6000)
        tris = [hit_tri(case, rays, rng.randrange(LANES), rng) if rng.random() < 0.1
                else clear_tri(case, rays, rng) for _ in range(64)]
        sizes = iter([12, 4] * 8)
        case.group(group, rays, split_leaves(tris, lambda: next(sizes)))
    case.check_counters()

    # 16-triangle groups: the rate with short groups
    case.clear()
    for _ in range(24):
        group = case.next_group()
        rays = bundle(rng, range(LANES), spacing=6000)
        tris = [clear_tri(case, rays, rng) for _ in range(16)]
        case.group(group, rays, [tris])
    case.check_counters(no_rewinds=True)
    case.read(REG_TESTS, mode=READ_SAVE, var=VAR_TESTS)
    case.read(REG_CYCLES, mode=READ_SAVE, var=VAR_CYCLES)
    case.ctrl_op(OP_RATE, VAR_TESTS, VAR_CYCLES, RATE_SHORT_GROUPS)

    # A leaf crossing a bank end ends its group, with no later traffic
    case.clear(pause=True)
    group = case.next_group()
    rays = bundle(rng, range(LANES), spacing=6000)
    tris = [hit_tri(case, rays, rng.randrange(LANES), rng) if rng.random() < 0.05
            else clear_tri(case, rays, rng) for _ in range(262)]
    sizes = iter([1] + [18] * 13 + [15, 12])
    case.group(group, rays, split_leaves(tris, lambda: next(sizes)))
    case.wait_leaves(len(case.leaves) - 8, timeout=800)
    case.wait(60)
    case.read(REG_BROADCASTS, 0)
    case.write(REG_CONTROL, 0)
    case.check_counters()

    # A refused triangle re-read after a long pause while the leaf port keeps filling
    case.clear()
    for number in range(4):
        group = case.next_group()
        rays, tris = replay_burst_group(case, rng, "c" * 4 + "w" * 20 + "c" * 150)
        start = len(case.leaves)
        case.group(group, rays, split_leaves(tris, lambda: rng.randint(8, 24)))
        case.wait_leaves(start + 10 + 3 * number)
        case.wait(number * 3)
        case.write(REG_CONTROL, PAUSE)
        case.wait(400)
        case.write(REG_CONTROL, 0)
    case.check_counters(rewinds_at_least=1)

    # A ray ID hit again in the group's next use, farther or at a tied distance
    # with a larger ID, with no other commit between the two
    for variant in range(4):
        lane = rng.randrange(LANES)
        group = case.next_group()
        rays = bundle(rng, [lane], spacing=6000)
        near = hit_tri(case, rays, lane, rng, depth=(1000, 3000))
        if variant == 3:
            near.id, tied = sorted(rng.sample(range(1, 65536), 2))
            later_rays = rays
            later = Tri(near.v, tied)
        else:
            later_rays = bundle(rng, [lane], spacing=6000)
            later = hit_tri(case, later_rays, lane, rng, depth=(8000, 16000))
        first = case.model.exact(case.model_ray(rays[lane], group * 16 + lane), case.model_tri(near))
        second = case.model.exact(case.model_ray(later_rays[lane], group * 16 + lane), case.model_tri(later))
        assert first[0] and second[0] and first[1] <= second[1], "reused ray ID without a later hit"
        case.group(group, rays, [[near]])
        case.group(group, later_rays, [[later]])

    # A group's last entry waits at a full bank behind the leaf that fills it.
    # Under PAUSE an 18-entry leaf goes to one bank, which then swaps in, and the
    # other bank fills with whole leaves up to the part given and the group's
    # last leaf. Each part is done twice, so that both banks fill.
    for span_part in (0, 0, 1, 1, 15, 15):
        case.wait_done()
        case.clear(pause=True)
        group = case.next_group()
        rays = bundle(rng, range(LANES), spacing=6000)
        leaves = [[clear_tri(case, rays, rng) for _ in range(18)]]
        room = 256
        for _ in range(span_part):
            size = rng.randint(1, 8) if span_part > 1 else rng.randint(20, 60)
            leaves.append([clear_tri(case, rays, rng) for _ in range(size)])
            room -= size
        spanning = [clear_tri(case, rays, rng) for _ in range(room)]
        spanning.append(hit_tri(case, rays, rng.randrange(LANES), rng))
        leaves.append(spanning)
        start = len(case.leaves)
        case.group(group, rays, leaves)
        # A gap after the first leaf lets its bank swap in before the next one
        instance, _, phase, leaf_group, flags, word = case.leaves[start + 18]
        case.leaves[start + 18] = (instance, 8, phase, leaf_group, flags, word)
        case.wait_leaves(len(case.leaves) - 1, timeout=1000)
        case.wait(40)
        case.write(REG_CONTROL, 0)
    case.check_counters()
    case.end()
    return case


def case_models(model):
    case = Case(model, "models", 1010, "rewinds across group changes and bank swaps, refusal of a group's last entry")
    rng = case.rng
    case.watchdog(22000)
    case.hit_ready(READY_HIGH)

    # Rewind across a group change: the burst ends at or just before the group's last entry
    for tail in range(6):
        group = case.next_group()
        rays, tris = replay_burst_group(case, rng, "c" * 6 + "w" * 10 + "c" * tail)
        case.group(group, rays, [tris])
        group = case.next_group()
        rays, tris = replay_burst_group(case, rng, "c" * rng.randint(1, 20))
        case.group(group, rays, split_leaves(tris, lambda: rng.randint(1, 6)))

    # Rewind across a bank swap: short leaves swap banks often
    for _ in range(4):
        group = case.next_group()
        rays, tris = replay_burst_group(case, rng, "cc" + "wcwc" * 6 + "w" * 8 + "c" * 10)
        case.group(group, rays, split_leaves(tris, lambda: rng.randint(1, 3)))

    # Refusal of a group's last entry: many short groups whose ends queue behind replays
    for number in range(24):
        group = case.next_group()
        pattern = "w" * (1 + number % 3)
        rays, tris = replay_burst_group(case, rng, pattern)
        case.group(group, rays, [tris])

    # A ray register reloaded for a later group while replays of its old group are still queued
    for tail in range(6):
        group = case.next_group()
        rays, tris = replay_burst_group(case, rng, "c" * 3 + "w" * 4 + "c" * tail)
        case.group(group, rays, [tris])
        group = case.next_group()
        rays, tris = replay_burst_group(case, rng, "c" * rng.randint(1, 2))
        case.group(group, rays, [tris])
        group = case.next_group()
        rays, tris = replay_burst_group(case, rng, "c" * 40)
        case.group(group, rays, split_leaves(tris, lambda: rng.randint(4, 16)))

    # Two tiles refusing in turn across rewinds, with PAUSE pulses between a refusal and its rewind
    for first, second in ((0, 1), (2, 5), (7, 3), (4, 6)):
        group = case.next_group()
        rays = paired_bundle(rng)
        tris = []
        for _ in range(3):
            tris += [tile_pair_tri(case, rays, first, rng, (2000, 9000)) for _ in range(5)]
            tris += [tile_pair_tri(case, rays, second, rng, (2000, 9000)) for _ in range(5)]
            tris += [clear_tri(case, rays, rng) for _ in range(rng.randint(0, 6))]
        start = len(case.leaves)
        case.group(group, rays, split_leaves(tris, lambda: rng.randint(2, 12)))
        case.wait_leaves(start + 4)
        for pulse in range(6):
            case.wait(rng.randint(0, 20))
            case.write(REG_CONTROL, PAUSE)
            case.wait(rng.randint(0, 6))
            case.write(REG_CONTROL, 0)

    # Single-entry and null groups back to back with replays
    for number in range(12):
        group = case.next_group()
        if number % 3 == 2:
            rays = bundle(rng, random_lanes(rng), spacing=250, jitter=0.002)
            case.group(group, rays, [NULL])
        else:
            rays, tris = replay_burst_group(case, rng, "w")
            case.group(group, rays, [tris, NULL] if number % 3 else [tris])
    case.check_counters(rewinds_at_least=1)
    case.end()
    return case

# Directed parts, each aimed at what the other cases leave out

TIE_KINDS = ("tie_down", "tie_up", "tie_down", "exact", "tie_down", "carry")
SHEAR_Z_LIMIT = 32767
DEPTH_LIMIT = 30000
CARRY_FACTORS = ((18631, 1801), (1801, 18631))


def odd_in(rng, low, high, residue=None):
    """An odd number in [low, high], congruent to residue mod 4 if given, or None"""
    choices = [n for n in range(low | 1, high + 1, 2) if residue is None or n % 4 == residue]
    return rng.choice(choices) if choices else None


def depth_and_shear(rng, kind):
    """(|a|, |Sz|) whose product |Sz * a| rounds as the kind says.

    On a triangle of constant depth along kz, T = Sz * a * det, so the quotient
    |T| / |det| is the integer Sz * a and nothing lies below it. A tie needs 25
    significant bits ending in 1, and the bit above sets the direction of
    nearest-even."""
    if kind == "carry":
        shear_z, depth = rng.choice(CARRY_FACTORS)
        return depth, shear_z
    while True:
        if rng.random() < 0.5:
            shear_z = rng.randrange(1101, 8192, 2)
        else:
            shear_z = rng.randrange(8193, SHEAR_Z_LIMIT + 1, 2)
        bits = 24 if kind == "exact" else 25
        low = -(-(1 << (bits - 1)) // shear_z)
        high = min(((1 << bits) - 1) // shear_z, DEPTH_LIMIT)
        if low > high:
            continue
        if kind == "exact":
            depth = rng.randint(low, high)
        else:
            # Odd times odd is 1 mod 4 when both agree mod 4
            residue = shear_z % 4 if kind == "tie_down" else (-shear_z) % 4
            window = max(low, rng.randint(low, high) - 64)
            depth = odd_in(rng, window, min(high, window + 128), residue)
            if depth is None:
                continue

        # Trailing zeros move the tie to another exponent
        for _ in range(rng.randrange(4)):
            if 2 * shear_z <= SHEAR_Z_LIMIT and rng.random() < 0.5:
                shear_z *= 2
            elif 2 * depth <= DEPTH_LIMIT:
                depth *= 2
        return depth, shear_z


def tie_group(case, rng, number):
    """One triangle at constant depth across all sixteen rays, each lane at its own rounding"""
    kz = rng.randrange(3)
    kx, ky = (kz + 1) % 3, (kz + 2) % 3
    axis = 3 if kz == 2 and rng.random() < 0.5 else kz
    plane = rng.randint(-1500, 1500)
    rays = {}
    for lane in range(LANES):
        depth, shear_z = depth_and_shear(rng, TIE_KINDS[(number + lane) % len(TIE_KINDS)])
        if rng.random() < 0.5:
            depth, shear_z = -depth, -shear_z
        origin = [0, 0, 0]
        origin[kz] = plane - depth
        origin[kx] = (lane % 4 - 1.5) * 2500 + rng.randint(-300, 300)
        origin[ky] = (lane // 4 - 1.5) * 2500 + rng.randint(-300, 300)
        shear = [rng.randint(-1500, 1500), rng.randint(-1500, 1500), shear_z]
        rays[lane] = Ray(origin, axis, shear, FP32_INF)

    # A wide triangle in the plane, in either winding
    corners = [(-30000, -24000), (30000, -24000), (0, 30000)]
    if rng.random() < 0.5:
        corners.reverse()
    vertices = []
    for x, y in corners:
        vertex = [0, 0, 0]
        vertex[kx] = x + rng.randint(-500, 500)
        vertex[ky] = y + rng.randint(-500, 500)
        vertex[kz] = plane
        vertices.append(vertex)
    tri = Tri(vertices, case.tri_id())

    # In odd groups tmax sits exactly on the distance
    model_tri = case.model_tri(tri)
    for lane, ray in rays.items():
        hit, dist = case.model.exact(case.model_ray(ray, lane), model_tri)
        assert hit and dist == float_bits(ray.shear[2] * (plane - ray.origin[kz]) / 16384.0)
        if number % 2:
            ray.tmax = dist
    case.group(case.next_group(), rays, [[tri]])


def part_rounding_ties(case):
    """Exact quotients in every lane: ties to even both ways, a carry and plain exact values"""
    for number in range(8):
        tie_group(case, case.rng, number)
    case.wait_done()


def lane_hit_tri(case, rays, lane, rng):
    """A triangle that the lane hits in the exact test"""
    ray = case.model_ray(rays[lane], lane)
    for _ in range(40):
        tri = hit_tri(case, rays, lane, rng)
        if case.model.exact(ray, case.model_tri(tri))[0]:
            return tri
    raise RuntimeError("no triangle hit by lane %d" % lane)


def null_groups(case, rays, first):
    """Sixteen groups under PAUSE whose null transfers take every part of one bank.

    The first group's triangle goes to the other bank, which swaps in during the
    gap before the nulls, so the nulls take parts 0 to 15 at addresses 0 to 15."""
    case.clear(pause=True)
    case.read(REG_CONTROL, PAUSE)
    case.group(case.next_group(), rays, [[first], NULL])
    instance, _, phase, group, flags, word = case.leaves[-1]
    case.leaves[-1] = (instance, 8, phase, group, flags, word)
    for _ in range(15):
        case.group(case.next_group(), rays, [NULL])
    case.wait_leaves(len(case.leaves), timeout=2000)
    case.wait(40)
    case.read(REG_BROADCASTS, 0)
    case.write(REG_CONTROL, 0)
    case.check_counters()


def part_null_records(case):
    """A null transfer in every part of both banks, each over an entry that last held a hit.

    A null's data is not written, so a part record that loses its null flag makes
    the tiles test the entry's old triangle, and the null group gets a hit."""
    rng = case.rng
    case.core_reset(8)
    rays = bundle(rng, range(LANES), spacing=6000)

    # Old triangles at addresses 0 to 15 of both banks; the gap lets bank 1 swap in
    case.clear(pause=True)
    banks = [[lane_hit_tri(case, rays, lane, rng) for lane in range(16)] for _ in range(2)]
    case.group(case.next_group(), rays, banks)
    start = len(case.leaves) - 16
    instance, _, phase, group, flags, word = case.leaves[start]
    case.leaves[start] = (instance, 8, phase, group, flags, word)
    case.wait_leaves(len(case.leaves), timeout=1000)
    case.wait(40)
    case.write(REG_CONTROL, 0)
    case.wait_done()

    # Bank 0, then one leaf through bank 1 alone so that bank 1 fills next
    null_groups(case, rays, clear_tri(case, rays, rng))
    case.group(case.next_group(), rays, [[lane_hit_tri(case, rays, 0, rng)]])
    case.wait_done()
    null_groups(case, rays, clear_tri(case, rays, rng))


def part_full_part_list(case):
    """Bank 0's part list full while an entry waits at the head of the port buffer.

    Under PAUSE, eight groups of a one-triangle leaf without leaf_end and a null
    take two parts each, and the ninth group's triangle takes part 15. Its null
    cannot join that part, so it waits at the head with the part index at 0
    again, and no part record may take it until the banks swap. The first
    group's triangle goes to bank 1 alone, which swaps in during the gap before
    its null. Each triangle is hit by one lane."""
    rng = case.rng
    case.core_reset(8)
    rays = bundle(rng, range(LANES), spacing=6000)
    case.clear(pause=True)
    case.read(REG_CONTROL, PAUSE)
    for number in range(9):
        case.group(case.next_group(), rays, [[lane_hit_tri(case, rays, number, rng)], NULL])
        if number == 0:
            instance, _, phase, group, flags, word = case.leaves[-1]
            case.leaves[-1] = (instance, 8, phase, group, flags, word)
    case.wait_leaves(len(case.leaves), timeout=2000)
    case.wait(40)
    case.read(REG_BROADCASTS, 0)
    case.write(REG_CONTROL, 0)
    case.check_counters()


def part_full_bank_waiting_end(case):
    """Bank 1 full with a group's last entry waiting at the head of the port buffer.

    Under PAUSE, a two-triangle group goes to bank 1 alone, which swaps in during
    the gap behind it, and a 300-triangle group fills bank 0 to its 256 entries.
    The reader is let go until it is in bank 0, then held again, so that bank 1
    fills with the rest of that group (part 0) and 212 triangles of the next
    (part 1), whose last triangle waits until bank 1 is read. No part record may
    take the waiting entry's end flag. That last triangle is lane 0's only hit,
    so a part 1 that ends its group early loses the hit."""
    rng = case.rng
    case.core_reset(8)
    rays = bundle(rng, range(LANES), spacing=6000)
    case.clear(pause=True)
    case.read(REG_CONTROL, PAUSE)
    case.group(case.next_group(), rays, [[clear_tri(case, rays, rng) for _ in range(2)]])
    first = len(case.leaves)
    case.group(case.next_group(), rays, [[clear_tri(case, rays, rng) for _ in range(100)] for _ in range(3)])
    instance, _, phase, group, flags, word = case.leaves[first]
    case.leaves[first] = (instance, 8, phase, group, flags, word)
    case.wait_leaves(first + 257, timeout=2000)
    case.wait(20)
    case.write(REG_CONTROL, 0)
    case.wait(60)
    case.write(REG_CONTROL, PAUSE)
    tail = [clear_tri(case, rays, rng) for _ in range(212)] + [lane_hit_tri(case, rays, 0, rng)]
    case.group(case.next_group(), rays, [tail[:106], tail[106:]])
    case.wait_leaves(len(case.leaves), timeout=2000)
    case.wait(40)
    case.write(REG_CONTROL, 0)
    case.check_counters()


def part_room_after_refusal(case):
    """Replay bursts of one tile at a time, with REWINDS bounded by the burst.

    After a rewind the hub waits until every tile reports room for two replays
    and a group end, so the refusing tile takes the refused entry when it comes
    again, and each rewind stands for a distinct entry of the burst."""
    rng = case.rng
    for tile in (0, 3, 6):
        case.wait_done()
        case.clear()
        rays = paired_bundle(rng)
        tris = [clear_tri(case, rays, rng) for _ in range(3)]
        tris += [tile_pair_tri(case, rays, tile, rng, (2000, 9000)) for _ in range(24)]
        tris += [clear_tri(case, rays, rng) for _ in range(4)]
        case.group(case.next_group(), rays, [tris])
        case.check_counters()
        case.read(REG_REWINDS, 24, mode=READ_AT_MOST)


def part_replay_rate(case):
    """A long burst that both lanes of every tile replay in turn, against the exact unit's rate.

    Each exact unit finishes a replay every 16 cycles, and the pause after a
    rewind ends before any queue runs dry, so the broadcasts span at most 16
    cycles for each replay of the busiest tile."""
    rng = case.rng
    case.wait_done()
    case.clear()
    rays = paired_bundle(rng)
    tris = [tile_pair_tri(case, rays, tile, rng, (2000, 9000)) for _ in range(120) for tile in range(8)]
    per_tile = [0] * 8
    for tri in tris:
        for lane, replayed in case.replays(rays, tri).items():
            per_tile[lane // 2] += replayed
    case.group(case.next_group(), rays, [tris])
    case.check_counters()
    case.read(REG_CYCLES, 16 * max(per_tile), mode=READ_AT_MOST)


def pair_rays(rng, tile, spacing=600):
    """The two rays of one tile, parallel and close together"""
    direction = random_direction(rng)
    across, _ = basis(direction)
    centre = [rng.uniform(-3000, 3000) for _ in range(3)]
    return {2 * tile + tester: aimed(add(centre, across, (tester - 0.5) * spacing), direction)
            for tester in range(2)}


def far_rays(rng, lane):
    """One ray well away from a tile pair and its triangles"""
    return {lane: aimed([rng.uniform(20000, 24000), rng.uniform(-24000, -20000), rng.uniform(-2000, 2000)],
                        random_direction(rng))}


def pair_hit_tri(case, pair, clear_of, rng, depth=(2000, 9000)):
    """A triangle that both rays of the pair hit and no ray of clear_of replays"""
    lanes = sorted(pair)
    middle = Ray([(a + b) / 2 for a, b in zip(pair[lanes[0]].origin, pair[lanes[1]].origin)],
                 pair[lanes[0]].axis, pair[lanes[0]].shear, pair[lanes[0]].tmax)
    for _ in range(200):
        tri = tri_on_ray(rng, middle, rng.uniform(*depth), 1500, case.tri_id())
        if tri is None:
            continue
        hits = [case.model.exact(case.model_ray(pair[lane], lane), case.model_tri(tri))[0] for lane in lanes]
        if all(hits) and not any(case.replays(clear_of, tri).values()):
            return tri
    raise RuntimeError("no triangle across the pair")


def part_null_rewind_far(case):
    """A tile refuses a null entry at its full end FIFO with 16 reads behind it, so that the
    rewind reaches back the full 17 entries.

    Without PAUSE the reader takes the null entry as soon as its group is loaded, 16 cycles
    before the next group can be, so PAUSE holds the reader until both are loaded. Every
    word of both banks first gets a triangle that the null group's rays hit, since a null
    transfer leaves its word as it was."""
    rng = case.rng
    pair = pair_rays(rng, 2)
    other = far_rays(rng, 12)
    case.core_reset(8)
    case.mark(VAR_START)

    # Both banks written with triangles across the pair
    carpet = [pair_hit_tri(case, pair, other, rng) for _ in range(2 * 256 + 8)]
    case.group(case.next_group(), other, [carpet])
    case.wait_done()

    # Eight replays in tile 2, then three null ends behind its own end
    case.group(case.next_group(), pair, [[pair_hit_tri(case, pair, other, rng) for _ in range(4)]])
    for _ in range(3):
        case.group(case.next_group(), pair, [NULL])

    # The end FIFO stays full for about 135 cycles from the last null transfer.
    # PAUSE must follow that null's read, 43 cycles after its transfer, and
    # hold the reader for at least 34 cycles while the next two groups load.
    case.wait_leaves(len(case.leaves))
    case.wait(60)
    case.write(REG_CONTROL, PAUSE)
    case.group(case.next_group(), pair, [NULL])
    case.group(case.next_group(), other, [[clear_tri(case, other, rng) for _ in range(20)]])
    case.wait(48)
    case.write(REG_CONTROL, 0)

    # One rewind, back over the null entry and the 16 reads behind it
    case.check_counters(rewinds_at_least=1)
    case.read(REG_REWINDS, 1)
    case.read(REG_BROADCASTS, case.counts["entries"] + 17)


def axis_rays(rng, axis, spacing=6000):
    """Sixteen rays along +axis on a 4 x 4 grid, so that a triangle can sit at an exact distance"""
    direction = [0.0, 0.0, 0.0]
    direction[axis] = 1.0
    centre = [rng.randint(-4000, 4000) for _ in range(3)]
    across = [(axis + 1) % 3, (axis + 2) % 3]
    rays = {}
    for lane in range(LANES):
        origin = list(centre)
        origin[across[0]] += int((lane % 4 - 1.5) * spacing)
        origin[across[1]] += int((lane // 4 - 1.5) * spacing)
        rays[lane] = aimed(origin, direction)
    return rays


def near_tri(case, ray, axis, rng, depth=1):
    """A triangle square to the ray, depth units ahead of its origin"""
    across = [(axis + 1) % 3, (axis + 2) % 3]
    corners = [(-900, -700), (900, -700), (rng.randint(-300, 300), 900)]
    vertices = []
    for first, second in corners:
        point = list(ray.origin)
        point[axis] += depth
        point[across[0]] += first
        point[across[1]] += second
        vertices.append(point)
    return Tri(vertices, case.tri_id())


def lane_only_tri(case, rays, lane, rng, barred):
    """A hit on one lane that no lane of the barred set replays"""
    for _ in range(200):
        tri = hit_tri(case, rays, lane, rng)
        flags = case.replays(rays, tri)
        if flags[lane] and not any(flags[other] for other in barred):
            return tri
    raise RuntimeError("no single-lane hit")


def part_retire_queue_full(case):
    """Every group ends while hit_ready is low, so the retire queue holds 15 groups.

    The first group starts its retire and stalls on the full output queue; the
    other 15 wait in the done-group queue until hit_ready rises, and each
    retire start then shifts the whole queue by one entry."""
    rng = case.rng
    case.wait_done()
    case.hit_ready(READY_LOW)
    for number in range(GROUPS):
        group = case.next_group()
        lanes = list(range(LANES)) if number % 3 == 0 else sorted(rng.sample(range(LANES), rng.randint(5, 15)))
        rays = bundle(rng, lanes, spacing=6000)
        tris = [hit_tri(case, rays, lane, rng) for lane in rng.sample(lanes, min(4, len(lanes)))]
        tris += [clear_tri(case, rays, rng) for _ in range(rng.randint(2, 8))]
        rng.shuffle(tris)
        case.group(group, rays, split_leaves(tris, lambda: rng.randint(2, 6)))

    # Hold the port until the last group's ends are in
    case.wait_leaves(len(case.leaves))
    case.wait(400)
    case.hit_ready(READY_HIGH)
    case.wait_done()

    # Again with hit_ready pulsed, so that retire starts meet group ends
    case.hit_ready(READY_LOW)
    for number in range(GROUPS):
        group = case.next_group()
        rays = random_rays(rng, random_lanes(rng))
        tris = [mixed_tri(case, rays, rng) for _ in range(rng.randint(1, 10))]
        case.group(group, rays, split_leaves(tris, lambda: rng.randint(1, 5)))
    case.wait_leaves(len(case.leaves) - 2)
    case.hit_ready(READY_RANDOM, 20)
    case.wait(300)
    case.hit_ready(READY_HIGH)
    case.wait_done()


def part_near_distance(case):
    """A hit at distance 1.0 in one tile, then single hits in every other tile.

    Below 2.0 the exponent field has bit 5 set (bit 28 of the result), which
    no hit farther out has. The near tile replays nothing more, so its exact
    unit keeps that distance on its result pins while the other tiles commit.
    Twelve clear triangles after the near one let the near tile's replay
    finish before the other tiles' hits reach the hub."""
    rng = case.rng
    for near in range(8):
        axis = near % 3
        group = case.next_group()
        rays = axis_rays(rng, axis)
        near_lanes = [2 * near, 2 * near + 1]
        lane = near_lanes[near % 2]
        tris = [near_tri(case, rays[lane], axis, rng)]
        flags = case.replays(rays, tris[0])
        assert [other for other in flags if flags[other]] == [lane], "near triangle replays elsewhere"
        tris += [clear_tri(case, rays, rng) for _ in range(12)]
        others = [other for other in range(LANES) if other not in near_lanes]
        rng.shuffle(others)
        tris += [lane_only_tri(case, rays, other, rng, near_lanes) for other in others]
        instance = case.group(group, rays, split_leaves(tris, lambda: rng.randint(4, 9)))
        expected = [word for number, word in case.expects if number == instance]
        near_word = [word for word in expected if (word >> 48) & 0xF == lane][0]
        assert near_word >> 56 & 1 and near_word >> 28 & 1, "near hit without exponent bit 5"
        assert all(word >> 28 & 1 == 0 for word in expected if (word >> 48) & 0xF != lane)
    case.wait_done()


def part_result_backlog(case):
    """Single-triangle groups back to back, the triangle across all 16 rays.

    Each tile sends two hits and an end for every group while the hub retires
    the groups before it, and the retire reads share the hit table's port with
    the commits, so results wait at the hub until the exact units stall in
    phase 3 with a replay in their multiply turn. Which tiles stall depends on
    the traffic, so the part starts from a reset with a fixed seed of its own."""
    case.core_reset(8)
    case.group_cycle = 0
    rng = random.Random(7403)
    for _ in range(64):
        group = case.next_group()
        rays, tris = replay_burst_group(case, rng, "w")
        case.group(group, rays, [tris])
    case.check_counters()


TMAX_BIT = 6
TMAX_STEP = 1 << TMAX_BIT


def tmax_below(dist):
    """A tmax just below dist with bit 6 clear and dist within tmax + 64, or None"""
    for below in range(1, TMAX_STEP + 1):
        tmax = dist - below
        if tmax >= 0 and not tmax & TMAX_STEP and dist <= tmax | TMAX_STEP:
            return tmax
    return None


def near_miss(case, rays, lane, rng):
    """A triangle on the lane's ray, with the lane's tmax set just short of its distance"""
    ray = rays[lane]
    for _ in range(200):
        tri = tri_on_ray(rng, ray, rng.uniform(2000, 9000), rng.uniform(1000, 2500), case.tri_id())
        if tri is None:
            continue
        ray.tmax = FP32_INF
        hit, dist = case.model.exact(case.model_ray(ray, lane), case.model_tri(tri))
        tmax = tmax_below(dist) if hit else None
        if tmax is None:
            continue
        ray.tmax = tmax
        model_ray = case.model_ray(ray, lane)
        assert not case.model.exact(model_ray, case.model_tri(tri))[0]
        ray.tmax = tmax | TMAX_STEP
        assert case.model.exact(case.model_ray(ray, lane), case.model_tri(tri))[0]
        ray.tmax = tmax
        return tri
    raise RuntimeError("no triangle just beyond tmax for lane %d" % lane)


def part_tmax_margin(case):
    """Rays whose tmax ends just short of their triangle, each taken into an empty ray port.

    Each lane's tmax has bit 6 clear and lies at most 64 units in the last place
    below the distance, so the lane misses, and a tmax bit that changes on its
    way in turns the miss into a hit. Single-lane groups after an idle port put
    every ray into the port buffer's head straight from the port."""
    rng = case.rng
    case.wait_done()

    # Single lanes from an idle port
    for lane in (0, 5, 10, 15):
        rays = bundle(rng, [lane], spacing=6000)
        tris = [near_miss(case, rays, lane, rng)]
        case.group(case.next_group(), rays, [tris])
        case.wait_done()

    # Full groups at the port's own rate
    for _ in range(2):
        rays = bundle(rng, range(LANES), spacing=6000)
        tris = [near_miss(case, rays, lane, rng) for lane in range(LANES)]
        case.group(case.next_group(), rays, [tris])
    case.wait_done()


def part_status_receiving(case):
    """STATUS read while a group holds some of its rays and waits for its last one.

    A group stops being free with its first ray, so every-group-free must read
    0 until the group's last result leaves, and 1 again at rest."""
    rng = case.rng
    case.wait_done()
    case.wait(24)
    case.read(REG_STATUS, 0b0100, mask=0b0100)

    for lanes in ([3, 9], [0, 1, 2, 7, 12], list(range(LANES))):
        rays = bundle(rng, lanes, spacing=6000)
        tris = [hit_tri(case, rays, lane, rng) for lane in lanes]
        case.group(case.next_group(), rays, [tris])

        # The last ray waits out a long gap while STATUS is read
        instance, _, phase, flags, word = case.rays[-1]
        case.rays[-1] = (instance, 400, phase, flags, word)
        case.wait_rays(len(case.rays) - 1)
        case.wait(8)
        case.read(REG_STATUS, 0, mask=0b0100)
        case.wait_done()
        case.wait(24)
        case.read(REG_STATUS, 0b0100, mask=0b0100)


def part_spanning_part(case, span_part=12):
    """A group's last entry waits at a full bank while the bank's part 12 is open.

    Under PAUSE an 18-entry leaf goes to one bank, which then swaps in, and the
    other bank fills with twelve short leaves and the group's last leaf, which
    takes part 12 and runs past the bank end. Done twice, so that both banks fill."""
    rng = case.rng
    for _ in range(2):
        case.wait_done()
        case.clear(pause=True)
        group = case.next_group()
        rays = bundle(rng, range(LANES), spacing=6000)
        leaves = [[clear_tri(case, rays, rng) for _ in range(18)]]
        room = 256
        for _ in range(span_part):
            size = rng.randint(1, 8)
            leaves.append([clear_tri(case, rays, rng) for _ in range(size)])
            room -= size
        spanning = [clear_tri(case, rays, rng) for _ in range(room)]
        spanning.append(hit_tri(case, rays, rng.randrange(LANES), rng))
        leaves.append(spanning)
        start = len(case.leaves)
        case.group(group, rays, leaves)

        # A gap after the first leaf lets its bank swap in before the next one
        instance, _, phase, leaf_group, flags, word = case.leaves[start + 18]
        case.leaves[start + 18] = (instance, 8, phase, leaf_group, flags, word)
        case.wait_leaves(len(case.leaves) - 1, timeout=1000)
        case.wait(40)
        case.write(REG_CONTROL, 0)
    case.check_counters()


def part_space_after_gap(case):
    """Two pair triangles of one tile in one leaf, then a third in a leaf of its own.

    The second leaf waits at the port for the given number of cycles, so the
    stream has a gap before the third triangle and the queue's space flags
    come from its count without a push. The gap is swept from 12 to 35 cycles,
    so the third triangle meets the queue as the exact unit drains it. Each
    tile gets at most six replays per group and the queue drains between
    groups, so no tile ever holds the seven that a refusal needs, and REWINDS
    must stay zero."""
    rng = case.rng
    case.wait_done()
    case.clear()
    for gap in range(12, 36):
        tile = gap % 8
        rays = paired_bundle(rng)
        first = [tile_pair_tri(case, rays, tile, rng, (2000, 9000)) for _ in range(2)]
        last = [tile_pair_tri(case, rays, tile, rng, (2000, 9000))]
        case.group(case.next_group(), rays, [first, last])

        # Hold the second leaf back
        instance, _, phase, group, flags, word = case.leaves[-1]
        case.leaves[-1] = (instance, gap, phase, group, flags, word)

        case.wait_done()
        case.read(REG_REWINDS, 0)
    case.check_counters(no_rewinds=True)


# Sum of |U| and |V| with bit 23 set
PAIR_SUM_BIT = 1 << 23


def filter_bounds(case, ray, tri, lane):
    """The tester's |U| + |V| in ones' complement form, its signed T and its bound ET"""
    points, edges, bounds = case.model.filter_terms(case.model_ray(ray, lane), case.model_tri(tri))
    magnitudes = [e ^ (-1 if e < 0 else 0) for e in edges]
    det = sum(edges)
    depths = [point[2] for point in points]
    numerator = sum(e * z for e, z in zip(edges, depths)) * (1 if det > 0 else -1)
    shift = max(0, (max(abs(z) for z in depths) + 4).bit_length())
    bound = 5 * sum(abs(e) for e in edges) + (sum(bounds) << shift)
    return magnitudes[0] + magnitudes[1], numerator, bound, depths


# Wide shallow pairs: origin, shear and vertices. Shears near 2 in both axes spread the
# sheared triangle over the whole 12-bit range, so that |U| + |V| reaches 2^23, and Sz below
# 2^5 leaves every truncated depth at -1 or 0, which keeps ED << k small. These four came
# from a random search of that shape; about one draw in 10^5 qualifies.
WIDE_SHALLOW_PAIRS = (
    ((-32768, -32768, 249), (30919, 30449, 24),
     ((31124, -17057, -1228), (-22387, 4199, 29098), (-25088, 24901, -18039))),
    ((32665, 32767, -2154), (-31480, -30173, 23),
     ((-7722, 32640, -5633), (28579, -10393, 29260), (-11140, -27537, -25280))),
    ((32301, -32726, 1017), (-32184, 32586, 16),
     ((-6628, -29103, 28640), (31703, 3547, -1950), (-24445, 4093, -31831))),
    ((-32768, 32767, -356), (30862, -31604, 21),
     ((25331, 32348, -28841), (-30163, 9638, 21915), (18348, -28673, -21480))),
)


def part_filter_magnitude_sum(case):
    """Hits whose tester bound ET rests on 5 * (|U| + |V|) with bit 23 of that sum set.

    The tester's truncated T lies below -(ET - 5 * 2^23), so a filter whose sum loses
    bit 23 culls the pair behind the origin and the ray misses its only triangle. Every
    lane gets the same ray, once with tmax at the distance and once without a far cull."""
    for origin, shear, vertices in WIDE_SHALLOW_PAIRS:
        tri = Tri([list(vertex) for vertex in vertices], case.tri_id())
        probe = Ray(list(origin), 2, list(shear), FP32_INF)
        hit, distance = case.model.exact(case.model_ray(probe, 0), case.model_tri(tri))
        pair_sum, numerator, bound, depths = filter_bounds(case, probe, tri, 0)
        assert hit and case.replays({0: probe}, tri)[0]
        assert pair_sum & PAIR_SUM_BIT and numerator < -(bound - 5 * PAIR_SUM_BIT)
        for tmax in (distance, FP32_INF):
            rays = {lane: Ray(list(origin), 2, list(shear), tmax) for lane in range(LANES)}
            case.group(case.next_group(), rays, [[tri]])
    case.wait_done()


def part_reset_release(case, lengths=(1, 4, 5, 9)):
    """Core resets with rays and leaves waiting at the ports, so that the readies are judged
    in each of the four cycles after rst_n rises"""
    rng = case.rng
    for length in lengths:
        case.core_reset(length)
        rays = bundle(rng, random_lanes(rng), spacing=300)
        tris = [clear_tri(case, rays, rng) for _ in range(rng.randint(2, 6))]
        tris.append(hit_tri(case, rays, min(rays), rng))
        case.group(case.next_group(), rays, [tris])
        case.wait_done()


def part_axi_reset_in_read(case, offsets=range(12)):
    """One-cycle AXI resets at a run of offsets from a STATUS read, so that one of them
    meets the edge that takes the read's select and another the wait cycle behind it.

    The read is cut by the reset and must leave no response behind; a blocking read of
    ID after each reset shows that the slave answers again."""
    case.wait_done()
    idle_status = 0b0110
    for offset in offsets:
        case.read(REG_STATUS, idle_status, mask=0xF, nonblocking=True)
        case.wait(offset)
        case.axi_reset(1)
        case.read(REG_ID, ID_VALUE)
        case.read(REG_STATUS, idle_status, mask=0xF)


def part_rate(case, seed, leaf_sizes, traffic):
    """20 to 24 groups of 16 live rays and 128 to 256 clear triangles, every port at full
    rate, against the rate that full rate must reach. A fixed seed of its own keeps the
    leaf lengths where they are when other parts change."""
    rng = random.Random(seed)
    case.wait_done()
    case.clear()
    for _ in range(rng.randint(20, 24)):
        rays = bundle(rng, range(LANES), spacing=6000)
        tris = [clear_tri(case, rays, rng) for _ in range(rng.randint(128, 256))]
        case.group(case.next_group(), rays, split_leaves(tris, lambda: leaf_sizes(rng)))
    case.check_counters(no_rewinds=True)
    case.read(REG_TESTS, mode=READ_SAVE, var=VAR_TESTS)
    case.read(REG_CYCLES, mode=READ_SAVE, var=VAR_CYCLES)
    case.ctrl_op(OP_RATE, VAR_TESTS, VAR_CYCLES, traffic, round(FULL_RATE * 1000))


def case_directed(model):
    case = Case(model, "directed", 1111, "rounding ties in every lane, rewinds and the replay rate of busy tiles, a full "
                "retire queue, distances below 2, tmax just short of a hit, STATUS while rays arrive, a bank "
                "end in part 12, replays after a gap, filter bounds at bit 23 of |U| + |V|, one-cycle AXI "
                "resets in a read, the readies after core resets, a result backlog, nulls in every part "
                "record, a rewind onto a null 17 back, the rate on one-triangle leaves and on leaves of "
                "1 to 256, a full part list and a full bank with an entry waiting")
    case.watchdog(60000)
    case.hit_ready(READY_HIGH)
    part_rounding_ties(case)
    part_room_after_refusal(case)
    part_replay_rate(case)
    part_retire_queue_full(case)
    part_near_distance(case)
    part_tmax_margin(case)
    part_status_receiving(case)
    part_spanning_part(case)
    part_space_after_gap(case)
    part_filter_magnitude_sum(case)
    part_axi_reset_in_read(case)
    part_reset_release(case)
    part_result_backlog(case)
    part_null_records(case)
    part_null_rewind_far(case)
    part_rate(case, 1, lambda rng: 1, RATE_SINGLE_LEAVES)
    part_rate(case, 5, lambda rng: rng.randint(1, 256), RATE_LONG_LEAVES)
    part_full_part_list(case)
    part_full_bank_waiting_end(case)
    case.end()
    return case


CASES = {
    "smoke": case_smoke,
    "random": case_random,
    "workload": case_workload,
    "replay": case_replay,
    "backpressure": case_backpressure,
    "reset_core": case_reset_core,
    "reset_axi": case_reset_axi,
    "axi": case_axi,
    "review": case_review,
    "models": case_models,
    "directed": case_directed,
}


def main(argv):
    parser = argparse.ArgumentParser(description="write the bench's case files")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--model", default=os.path.join(ROOT, "model"), help="folder of alloa_model.py")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args(argv)
    sys.path.insert(0, args.model)
    import alloa_model

    os.makedirs(args.out, exist_ok=True)
    for name in args.names or list(CASES):
        case = CASES[name](alloa_model)
        path = os.path.join(args.out, name + ".hex")
        with open(path, "w") as out:
            out.write("\n".join(case.lines()) + "\n")
        print("%-13s %5d rays %6d leaf transfers %4d groups %5d control" % (
            name, len(case.rays), len(case.leaves), case.instances, len(case.ctrl)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
