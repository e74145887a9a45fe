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

    def core_reset(self, cycles):
        self.ctrl_op(OP_CORE_RESET, cycles)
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
    case.ctrl_op(OP_RATE, VAR_TESTS, VAR_CYCLES, 0)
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
    case = Case(model, "reset_core", 606, "core reset in mid-traffic; the AXI side keeps its state")
    rng = case.rng
    case.watchdog(10000)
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
    case.end()
    return case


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
    case.ctrl_op(OP_RATE, VAR_TESTS, VAR_CYCLES, 1)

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
