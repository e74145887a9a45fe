#!/usr/bin/env python3
"""Writes tests/cases/bounds.hex, the bench case at the edges of the filter's
bounds, in the exact unit's low bits and around refusals and retires."""

import argparse
import math
import os
import random
import struct
import sys

# No bytecode beside the modules we import
sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(ROOT, "model"), os.path.join(ROOT, "tests", "unit", "tester"),
                os.path.join(ROOT, "tests")]

import alloa_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402
import tester_vectors as vectors  # noqa: E402

NAME = "bounds"
SEED = 1111
LANES = cases.LANES
TILES = LANES // 2
FP32_INF = cases.FP32_INF

# Bound pairs
POOL_PER_KNOB = 48
SEARCH_LIMIT = 3000
PAIRS_PER_KNOB = 20
GRID = 16384
GAP = 4000
LATERAL_LIMIT = 8000
FREE_TQ = 0xFFFF

# Tiny triangles
TINY_GROUPS = 3
TINY_TRIANGLES = 12

# Exact unit take timing: a replay whose verdict comes this many entries after
# the one that woke the exact unit reaches the queue head in the cycle of the
# unit's next take.
TAKE_DISTANCE = 17

# Commits to one ray during a retire
COMMIT_VARIANTS = 6


def coordinates_fit(points):
    return all(-32768 <= c <= 32767 for point in points for c in point)


def frame(axis):
    kz = min(axis, 2)
    return (kz + 1) % 3, (kz + 2) % 3, kz


# Bound pairs
#
# A pair is kept as its three vertices relative to the ray origin, in the
# order (kx, ky, kz), with the ray's depth shear and tmax. Both the filter and
# the exact test see only these differences, so we may place the pair anywhere
# and turn it to any axis.

class Bound:
    def __init__(self, knob, relative, shear, tmax):
        self.knob = knob
        self.relative = relative
        self.shear = shear
        self.tmax = tmax

    def mirrored(self):
        a, b, c = self.relative
        return Bound(self.knob, [a, c, b], self.shear, self.tmax)

    def with_tmax(self, tmax):
        return Bound(self.knob, self.relative, self.shear, tmax)

    def lateral(self):
        return max(abs(c) for vertex in self.relative for c in vertex[:2])

    def depth_room(self):
        """Origin depths that keep every vertex in 16 bits."""
        depths = [vertex[2] for vertex in self.relative]
        return max(-32768, -32768 - min(depths)), min(32767, 32767 - max(depths))

    def deepened(self, shear_z):
        """The same sheared points for a ray with another depth shear, or None.

        A depth Z needs a translated depth a with floor(sz * a / 1024) = Z, which
        exists for most Z when |sz| is below 2048."""
        old, new = self.shear >> 4, shear_z >> 4
        relative = []
        for x, y, z in self.relative:
            target = (old * (z >> 5)) >> 10
            bounds = [1024 * target, 1024 * target + 1023]
            if new < 0:
                bounds.reverse()
            least, most = -(-bounds[0] // new), bounds[1] // new
            if least > most or not -2048 <= least <= 2047:
                return None
            relative.append([x, y, 32 * least + (z & 31)])
        return Bound(self.knob, relative, shear_z, self.tmax)

    def sheared(self, shear_x, shear_y):
        """The vertices for a ray with these shears, at the same sheared points.

        A kx or ky coordinate moves by the shear's share of its depth, rounded
        up in the tester's units, which the tester's shift then takes back."""
        moved = []
        for x, y, z in self.relative:
            depth = z >> 5
            vertex = []
            for c, shear in ((x, shear_x), (y, shear_y)):
                units = -((-((c >> 5) * 1024 + (shear >> 4) * depth)) // 1024)
                vertex.append(32 * units + (c & 31))
            moved.append(vertex + [z])
        return moved

    def model_pair(self, axis=2, origin=(0, 0, 0), shear=(0, 0)):
        kx, ky, kz = frame(axis)
        ray = {"id": 0, "origin": list(origin), "axis": axis, "shear": [shear[0], shear[1], self.shear],
               "tmax": self.tmax}
        vertices = []
        for vertex in self.sheared(*shear):
            point = [0, 0, 0]
            point[kx] = origin[kx] + vertex[0]
            point[ky] = origin[ky] + vertex[1]
            point[kz] = origin[kz] + vertex[2]
            vertices.append(point)
        return ray, {"v": vertices, "id": 0}


def knobs_at(ray, tri):
    """Knobs of the filter that one unit would turn the verdict of this pair."""
    tq, far_off, no_hit = model.ray_tq(ray["tmax"])
    if no_hit:
        return []
    points = model.filter_terms(ray, tri)[0]
    base = vectors.verdict(points, tq, far_off)
    assert base == model.filter_replay(ray, tri)
    return [knob for knob in vectors.KNOBS if vectors.verdict(points, tq, far_off, *knob) != base]


def at_bound(bound):
    return bound.knob in knobs_at(*bound.model_pair())


def det_sign(ray, tri):
    u, v, w = model.filter_terms(ray, tri)[1]
    return 1 if u + v + w > 0 else -1


def search_wide_edges(rng, found, per_knob, limit):
    """The tester bench's edge search on wider planes, whose triangles the other
    lanes of a group settle instead of replaying."""
    knobs = [("edge", 1), ("edge", -1)]
    for _ in range(limit):
        if vectors.full(found, knobs, per_knob):
            return
        for plane in vectors.scanned_planes(rng, rng.choice([100, 150, 200])):
            (u, v, w), (eu, ev, ew), _ = vectors.edges(plane)
            if not {u + eu, v + ev, w + ew, eu - u, ev - v, ew - w} & {-1, 0}:
                continue
            shear = rng.choice(list(vectors.SHEARS))
            depths = [2 * rng.randint(-3, 3) for _ in range(3)]
            for knob in knobs:
                if len(found[knob]) < per_knob:
                    vectors.emit(rng, found, knob, plane, depths, shear, FREE_TQ, False)


def bound_pool(rng):
    found = {knob: [] for knob in vectors.KNOBS}
    search_wide_edges(rng, found, POOL_PER_KNOB, SEARCH_LIMIT)
    vectors.search_determinants(rng, found, POOL_PER_KNOB, SEARCH_LIMIT)
    vectors.search_behind(rng, found, POOL_PER_KNOB, SEARCH_LIMIT)
    vectors.search_sweeps(rng, found, POOL_PER_KNOB, SEARCH_LIMIT)
    vectors.search_far(rng, found, POOL_PER_KNOB, SEARCH_LIMIT)
    pool = {}
    for knob, pairs in found.items():
        pool[knob] = []
        for ray, tri in pairs:
            kx, ky, kz = model.axes(ray)
            origin = ray["origin"]
            relative = [[v[kx] - origin[kx], v[ky] - origin[ky], v[kz] - origin[kz]] for v in tri["v"]]
            bound = Bound(knob, relative, ray["shear"][2], ray["tmax"])
            if bound.lateral() <= LATERAL_LIMIT:
                pool[knob].append(bound)
        assert pool[knob], "no pairs at %s%+d" % knob
    return pool


def tq_of(bound):
    tq, far_off, _ = model.ray_tq(bound.tmax)
    return FREE_TQ if far_off else tq


def rooms_meet(bounds):
    low = max(b.depth_room()[0] for b in bounds)
    high = min(b.depth_room()[1] for b in bounds)
    return low <= high


def lane_slots(rng, pool):
    """One lane's pairs, in slots of one or two that can share a ray."""
    chosen = []
    for knob in vectors.KNOBS:
        picks = rng.sample(pool[knob], min(PAIRS_PER_KNOB, len(pool[knob])))
        while len(picks) < PAIRS_PER_KNOB:
            picks.append(rng.choice(pool[knob]))
        for number, bound in enumerate(picks):
            chosen.append(bound.mirrored() if number % 2 else bound)
    rng.shuffle(chosen)

    # A pair with its own tq takes a partner that stays at its bound under that tq
    fixed = [b for b in chosen if tq_of(b) != FREE_TQ]
    free = [b for b in chosen if tq_of(b) == FREE_TQ]
    slots = []
    for bound in fixed:
        slot = [bound]
        for candidate in free:
            moved = candidate.with_tmax(bound.tmax)
            if candidate.shear == bound.shear and rooms_meet(slot + [moved]) and at_bound(moved):
                free.remove(candidate)
                slot.append(moved)
                break
        slots.append(slot)

    # The rest in pairs of one shear
    while free:
        bound = free.pop()
        for candidate in free:
            if candidate.shear == bound.shear and rooms_meet([bound, candidate]):
                free.remove(candidate)
                slots.append([bound, candidate])
                break
        else:
            slots.append([bound])

    # Most rays get a depth shear of their own, so that the depth trees see more than two
    for number, slot in enumerate(slots):
        if number % 4 == 0:
            continue
        for _ in range(8):
            shear_z = rng.choice([-1, 1]) * rng.randint(16384, 32767)
            moved = [bound.deepened(shear_z) for bound in slot]
            if None not in moved and rooms_meet(moved) and all(at_bound(bound) for bound in moved):
                slots[number] = moved
                break

    # Shallow slots first, so that groups of them can take wide shears
    rng.shuffle(slots)
    slots.sort(key=lambda slot: max(abs(vertex[2]) for bound in slot for vertex in bound.relative))
    return slots


def lane_origin(rng, bounds, lane, shear, spacing):
    """The ray origin of one lane's pairs in the frame (kx, ky, kz), or None.

    The lane sits at its point of a 4 by 4 grid across the rays, and the origin
    slides along the ray, which all sixteen rays share, until every vertex fits
    in 16 bits."""
    grid = [(lane % 4 - 1.5) * spacing, (lane // 4 - 1.5) * spacing]
    slopes = [shear[0] / 16384, shear[1] / 16384]
    offsets = [[0, 0, 0]] + [vertex for bound in bounds for vertex in bound.sheared(*shear)]
    low, high = -32768.0, 32767.0
    for offset in offsets:
        low = max(low, -32768 - offset[2])
        high = min(high, 32767 - offset[2])
        for c in range(2):
            least = -32767 - grid[c] - offset[c]
            most = 32766 - grid[c] - offset[c]
            if slopes[c] > 0:
                low, high = max(low, least / slopes[c]), min(high, most / slopes[c])
            elif slopes[c] < 0:
                low, high = max(low, most / slopes[c]), min(high, least / slopes[c])
            elif not least <= 0 <= most:
                return None
    if math.ceil(low) > math.floor(high):
        return None
    depth = rng.randint(math.ceil(low), math.floor(high))
    return [round(grid[0] + slopes[0] * depth), round(grid[1] + slopes[1] * depth), depth]


def bound_groups(case, rng, tally):
    """Every lane's bound pairs, two to a ray, sixteen parallel rays to a group.

    The rays of a group share one shear, as wide as their pairs allow, so that
    the testers' shear trees see real operands."""
    pool = bound_pool(rng)
    slots = {lane: lane_slots(rng, pool) for lane in range(LANES)}
    order = [lane for lane in range(0, LANES, 2)] + [lane for lane in range(1, LANES, 2)]
    for number in range(max(len(s) for s in slots.values())):
        axis = number % 4
        kx, ky, kz = frame(axis)
        lanes = [lane for lane in range(LANES) if number < len(slots[lane])]

        # Rays as close as their triangles allow, and the widest shear that fits
        spacing = min(GRID, 2 * max(b.lateral() for lane in lanes for b in slots[lane][number]) + GAP)
        for reach in (2047, 1023, 511, 255, 127, 63, 31, 0):
            shear = [16 * rng.randint(-reach, reach) + rng.randrange(16) for _ in range(2)]
            origins = {lane: lane_origin(rng, slots[lane][number], lane, shear, spacing) for lane in lanes}
            if None not in origins.values():
                break
        assert None not in origins.values()
        tally.shear(shear)

        rays = {}
        placed = {}
        for lane in lanes:
            bounds = slots[lane][number]
            local = origins[lane]
            origin = [0, 0, 0]
            origin[kx], origin[ky], origin[kz] = local
            placed[lane] = []
            for bound in bounds:
                ray, tri = bound.model_pair(axis, origin, shear)
                assert coordinates_fit(tri["v"]) and coordinates_fit([origin])
                knobs = knobs_at(ray, tri)
                assert bound.knob in knobs
                tally.bound(lane, knobs, det_sign(ray, tri), axis)
                placed[lane].append(cases.Tri(tri["v"], case.tri_id()))
            rays[lane] = cases.Ray(origin, axis, [shear[0], shear[1], bounds[0].shear], bounds[0].tmax)

        # Tiles take turns in the stream, which spreads the replays over their exact units
        tris = []
        for position in range(2):
            tris += [placed[lane][position] for lane in order if lane in placed and position < len(placed[lane])]
        case.group(case.next_group(), rays, cases.split_leaves(tris, lambda: rng.randint(6, 32)))
        tally.count_group(case, rays, tris, "bounds")


# Tiny triangles

def converging_rays(rng, centre):
    """Rays through one point from near and far: in every tile one of each."""
    rays = {}
    for lane in range(LANES):
        while True:
            direction = cases.random_direction(rng)
            distance = rng.uniform(15, 300) if lane % 2 == 0 else rng.uniform(4000, 30000)
            origin = [round(centre[i] - direction[i] * distance) for i in range(3)]
            if coordinates_fit([origin]):
                break
        toward = [centre[i] - origin[i] for i in range(3)]
        rays[lane] = cases.aimed(origin, toward, FP32_INF, axis3=rng.random() < 0.3)
    return rays


def tiny_tri(case, rng, centre, sliver):
    """A triangle of sides 1 to 20 units around the centre, or a sliver across it.

    Shears in Q1.14 aim a ray 30000 units long within a unit of the centre, so
    most rays hit these, and det is small enough for the edge functions' low
    bits to reach the rounded distance."""
    normal = cases.random_direction(rng)
    e1, e2 = cases.basis(normal)
    if sliver:
        length = rng.uniform(4, 20)
        offsets = [cases.add([0.0] * 3, e1, -length / 2),
                   cases.add(cases.add([0.0] * 3, e1, length / 2), e2, rng.uniform(-0.7, 0.7)),
                   cases.add([0.0] * 3, e2, rng.choice([-1, 1]) * rng.uniform(0.5, 1.5))]
    else:
        size = rng.choice([1, 1.5, 2, 2.5, 3, 4, 6, 10, 20])
        start = rng.uniform(0, 2 * math.pi)
        offsets = []
        for k in range(3):
            angle = start + k * 2 * math.pi / 3 + rng.uniform(-0.4, 0.4)
            offsets.append(cases.add(cases.add([0.0] * 3, e1, size * math.cos(angle)), e2, size * math.sin(angle)))
    return cases.Tri([[round(centre[i] + offset[i]) for i in range(3)] for offset in offsets], case.tri_id())


def tiny_groups(case, rng, tally):
    """Hits with a small det: ties by ID, several hits per ray, tmax at a distance."""
    for number in range(TINY_GROUPS):
        reach = [2000, 20000, 28000][number % 3]
        centre = [rng.randint(-reach, reach) for _ in range(3)]
        rays = converging_rays(rng, centre)
        tris = [tiny_tri(case, rng, centre, position % 3 == 0) for position in range(TINY_TRIANGLES)]

        # Ties broken by ID, the lower ID first in one pair and second in the other
        low, high = sorted(rng.sample(range(1, 65536), 2))
        tris.insert(2, cases.Tri(tris[1].v, low))
        tris[1].id = high
        low, high = sorted(rng.sample(range(1, 65536), 2))
        tris.insert(6, cases.Tri(tris[5].v, high))
        tris[5].id = low

        # tmax at one of a ray's distances, or one unit in the last place below it
        for lane in range(number % 2, LANES, 4):
            found = [model.exact(case.model_ray(rays[lane], lane), case.model_tri(t)) for t in tris]
            dists = sorted(dist for hit, dist in found if hit and dist > 0)
            if dists:
                rays[lane].tmax = rng.choice(dists) - (lane // 4) % 2
        case.group(case.next_group(), rays, [tris])
        tally.count_group(case, rays, tris, "tiny")


# Replay bursts, refusals and rewinds

def burst_groups(case, rng, tally):
    """For every tile, six triangles in a row that both of its lanes replay."""
    for half in range(2):
        rays = cases.paired_bundle(rng)
        tris = [cases.clear_tri(case, rays, rng) for _ in range(3)]
        for tile in range(4 * half, 4 * half + 4):
            tris += [cases.tile_pair_tri(case, rays, tile, rng, (2000, 9000)) for _ in range(6)]
            tris += [cases.clear_tri(case, rays, rng) for _ in range(rng.randint(0, 3))]
        case.group(case.next_group(), rays, cases.split_leaves(tris, lambda: rng.randint(4, 24)))
        tally.count_group(case, rays, tris, "bursts")


def rewind_groups(case, rng, tally):
    """Refusals whose rewind re-reads a null entry or a group's last entry.

    Five triangles in a row that both lanes of one tile replay fill its queue, so
    it refuses the fifth. A null transfer right behind ends the group, or the
    fifth is the group's last entry, or a few clear misses follow it. Small
    filler groups between them move the entries across both banks."""
    for number in range(2 * TILES):
        tile = number % TILES
        rays = cases.paired_bundle(rng)
        tris = [cases.clear_tri(case, rays, rng) for _ in range(rng.randint(1, 6))]
        tris += [cases.tile_pair_tri(case, rays, tile, rng, (2000, 9000)) for _ in range(5)]
        if (number + number // TILES) % 2 == 0:
            leaves = [tris, cases.NULL]
        else:
            tris += [cases.clear_tri(case, rays, rng) for _ in range(number // 2 % 4)]
            leaves = [tris]
        case.group(case.next_group(), rays, leaves)
        tally.count_group(case, rays, tris, "rewinds")

        rays = cases.bundle(rng, range(LANES), spacing=6000)
        filler = [cases.clear_tri(case, rays, rng) for _ in range(rng.randint(10, 40))]
        case.group(case.next_group(), rays, cases.split_leaves(filler, lambda: rng.randint(3, 20)))
        tally.count_group(case, rays, filler, "rewinds")


# Two clusters of rays: even lanes around one point, odd lanes around another

def cluster_rays(rng, lanes, tmax=FP32_INF):
    direction = cases.random_direction(rng)
    e1, e2 = cases.basis(direction)
    centre = [rng.uniform(-4000, 4000) for _ in range(3)]
    rays = {}
    for lane in lanes:
        spot = cases.add(centre, e1, 3500 if lane % 2 else -3500)
        spot = cases.add(spot, e1, ((lane // 2) % 4 - 1.5) * 150)
        spot = cases.add(spot, e2, ((lane // 2) // 4 - 0.5) * 150)
        rays[lane] = cases.aimed(cases.add(spot, direction, -8000), direction, tmax)
    return rays


def cluster_tri(case, rng, rays, lanes, side, depth, hit=False):
    """A triangle that exactly the given lanes replay, and with hit set, hit."""
    direction = cases.unit(rays[lanes[0]].direction())
    middle = [sum(rays[lane].origin[i] for lane in lanes) / len(lanes) for i in range(3)]
    for _ in range(200):
        centre = cases.add(middle, direction, depth + rng.uniform(-500, 500))
        tri = cases.plane_tri(rng, centre, direction, side * rng.uniform(0.9, 1.1), case.tri_id(), spread=0.2)
        if tri is None:
            continue
        flags = case.replays(rays, tri)
        if sorted(lane for lane, flag in flags.items() if flag) != sorted(lanes):
            continue
        if not hit or all(model.exact(case.model_ray(rays[lane], lane), case.model_tri(tri))[0] for lane in lanes):
            return tri
    raise RuntimeError("no triangle for lanes %s" % lanes)


def near_miss_tri(case, rng, rays, lanes):
    """A triangle beside the given lanes that they replay and miss."""
    direction = cases.unit(rays[lanes[0]].direction())
    _, e2 = cases.basis(direction)
    middle = [sum(rays[lane].origin[i] for lane in lanes) / len(lanes) for i in range(3)]
    for _ in range(400):
        side = rng.choice([-1, 1]) * rng.uniform(500, 900)
        centre = cases.add(cases.add(middle, direction, 3500), e2, side)
        tri = cases.plane_tri(rng, centre, direction, rng.uniform(400, 700), case.tri_id(), spread=0.2)
        if tri is None:
            continue
        flags = case.replays(rays, tri)
        hits = [model.exact(case.model_ray(rays[lane], lane), case.model_tri(tri))[0] for lane in rays]
        if sorted(lane for lane, flag in flags.items() if flag) == sorted(lanes) and not any(hits):
            return tri
    raise RuntimeError("no near miss for lanes %s" % lanes)


def take_timing_group(case, rng, tally, lead=3):
    """The exact unit takes a replay that reaches its queue head in the cycle of
    its next take.

    A replay wakes every tile's idle exact unit, and the next one reaches the
    queue head just as the unit takes again. A burst behind them then fills every
    queue to exactly eight, so a unit that let the second replay wait a turn
    refuses the burst's last triangle, and the case allows no rewind here. The
    first replay follows lead clear misses."""
    rays = cluster_rays(rng, range(LANES))
    even = list(range(0, LANES, 2))

    def clear():
        return cases.clear_tri(case, rays, rng, far=(9000, 12000), size=(1200, 2000))

    tris = [clear() for _ in range(lead)]
    tris.append(cluster_tri(case, rng, rays, even, 1500, 3000))
    tris += [clear() for _ in range(TAKE_DISTANCE - 1)]
    tris.append(cluster_tri(case, rng, rays, even, 1500, 3000))
    for _ in range(4):
        tris.append(cluster_tri(case, rng, rays, list(range(LANES)), 9000, 3000))
        tris.append(clear())
    tris += [clear() for _ in range(6)]
    case.group(case.next_group(), rays, [tris])
    tally.count_group(case, rays, tris, "take")
    return len(tris)


def lattice_tris(case, rays, lane, depth):
    """A wide triangle across the even lanes and a small one inside it, both with
    vertices on one integer lattice plane, so that the lane meets both at one
    distance."""
    direction = cases.unit(rays[lane].direction())
    e1, e2 = cases.basis(direction)
    steps = [[round(4 * c) for c in e1], [round(4 * c) for c in e2]]
    even = [rays[other] for other in rays if other % 2 == 0]
    middle = [sum(ray.origin[i] for ray in even) / len(even) for i in range(3)]
    base = [round(c) for c in cases.add(middle, direction, depth)]

    def point(a, b):
        return [base[i] + a * steps[0][i] + b * steps[1][i] for i in range(3)]

    wide = cases.Tri([point(-200, -200), point(400, -200), point(-200, 400)], case.tri_id())

    # Lattice coordinates of the lane's crossing, by least squares in the plane
    ray = case.model_ray(rays[lane], lane)
    hit, dist = model.exact(ray, case.model_tri(wide))
    assert hit
    crossing = rays[lane].point(struct.unpack("<f", struct.pack("<I", dist))[0])
    offset = [crossing[i] - base[i] for i in range(3)]
    gram = [[sum(x * y for x, y in zip(p, q)) for q in steps] for p in steps]
    right = [sum(x * y for x, y in zip(p, offset)) for p in steps]
    scale = gram[0][0] * gram[1][1] - gram[0][1] * gram[1][0]
    a = round((right[0] * gram[1][1] - right[1] * gram[0][1]) / scale)
    b = round((right[1] * gram[0][0] - right[0] * gram[1][0]) / scale)
    for size in (2, 3, 4, 6):
        small = cases.Tri([point(a - size, b - size), point(a + 2 * size, b - size), point(a - size, b + 2 * size)],
                          case.tri_id())
        if model.exact(ray, case.model_tri(small)) == (True, dist):
            return wide, small
    raise RuntimeError("no lattice triangle on lane %d" % lane)


def commit_groups(case, rng, tally):
    """Two commits to one ray one cycle apart, with a retire read between them.

    Sixteen lanes hit a wide triangle, and the even lanes then replay a near miss
    that holds their group's end back, so that the group's retire of sixteen hits
    starts just before the next group's first results and shares the hit table's
    read port with their commits. In the next group the even lanes all hit one
    triangle, so every tile commits at once, and lane 14 also hits a smaller
    triangle in the same plane at the same distance. The arbiter serves tiles 0
    to 7 in turn, alternating with the retire, so tile 7's first commit waits
    14 cycles and its second arrives right behind it, a cycle ahead of the other
    tiles' group ends. Each variant starts from idle tiles, which keeps them in
    step."""
    tile = TILES - 1
    for variant in range(COMMIT_VARIANTS):
        case.wait_done()
        rays = cluster_rays(rng, range(LANES))
        even = list(range(0, LANES, 2))
        tris = [cluster_tri(case, rng, rays, list(range(LANES)), 9000, 2500, hit=True)]
        tris += [cases.clear_tri(case, rays, rng, far=(9000, 12000), size=(1200, 2000))
                 for _ in range(variant % 2)]
        tris.append(near_miss_tri(case, rng, rays, even))
        case.group(case.next_group(), rays, [tris])
        tally.count_group(case, rays, tris, "commits")

        # The second hit wins the tie in every other variant
        rays = {lane: rays[lane] for lane in even}
        wide, small = lattice_tris(case, rays, 2 * tile, 4500)
        low, high = sorted(rng.sample(range(1, 65536), 2))
        wide.id, small.id = (high, low) if variant % 2 else (low, high)
        tris = [wide, small] + [cases.clear_tri(case, rays, rng, far=(9000, 12000), size=(1200, 2000))
                                for _ in range(3)]
        case.group(case.next_group(), rays, [tris])
        tally.count_group(case, rays, tris, "commits")


# Tallies for the summary

class Tally:
    """Counts of what the case holds, per lane for the bound pairs and per tile
    for the rest, with the minimums that the case must keep."""

    COUNTS = ("replays", "hits", "small_det", "ties", "closer_later", "farther_later")

    def __init__(self):
        self.knobs = {lane: {} for lane in range(LANES)}
        self.axes = {lane: [0, 0, 0, 0] for lane in range(LANES)}
        self.shears = []
        self.parts = {}

    def shear(self, shear):
        self.shears.append(max(abs(shear[0] >> 4), abs(shear[1] >> 4)))

    def bound(self, lane, knobs, sign, axis):
        for knob in knobs:
            signs = self.knobs[lane].setdefault(knob, {1: 0, -1: 0})
            signs[sign] += 1
        self.axes[lane][axis] += 1

    def count_group(self, case, rays, tris, part):
        entry = self.parts.setdefault(part, {"groups": 0, "entries": 0})
        for name in self.COUNTS:
            entry.setdefault(name, [0] * TILES)
        entry["groups"] += 1
        entry["entries"] += len(tris)
        for lane, ray in rays.items():
            tile = lane // 2
            model_ray = case.model_ray(ray, lane)
            dists = []
            for tri in tris:
                model_tri = case.model_tri(tri)
                entry["replays"][tile] += model.filter_replay(model_ray, model_tri)
                hit, dist = model.exact(model_ray, model_tri)
                if hit:
                    entry["hits"][tile] += 1
                    entry["small_det"][tile] += abs(model.exact_terms(model_ray, model_tri)[3]) < 1 << 34
                    dists.append(dist)
            entry["ties"][tile] += len(dists) - len(set(dists))
            entry["closer_later"][tile] += any(b < a for a, b in zip(dists, dists[1:]))
            entry["farther_later"][tile] += any(b > a for a, b in zip(dists, dists[1:]))

    def check(self):
        for lane in range(LANES):
            assert min(self.axes[lane]) > 0, "lane %d lacks an axis" % lane
            for knob in vectors.KNOBS:
                signs = self.knobs[lane].get(knob, {1: 0, -1: 0})
                assert signs[1] + signs[-1] >= PAIRS_PER_KNOB, "lane %d: few pairs at %s%+d" % ((lane,) + knob)
                assert min(signs.values()) > 0, "lane %d: one det sign at %s%+d" % ((lane,) + knob)
        tiny = self.parts["tiny"]
        for name in ("small_det", "ties", "closer_later", "farther_later"):
            assert min(tiny[name]) > 0, "a tile without %s in the tiny groups" % name

    def lines(self):
        out = []
        for lane in range(LANES):
            knobs = self.knobs[lane]
            out.append("lane %2d: %d pairs, axes %s; knob +det/-det: %s" % (
                lane, sum(self.axes[lane]), "/".join(str(a) for a in self.axes[lane]),
                " ".join("%s%+d %d/%d" % (k[0], k[1], knobs[k][1], knobs[k][-1]) for k in vectors.KNOBS)))
        shears = sorted(self.shears)
        out.append("bound groups: largest tester shear of a group, quartiles %s" % " ".join(
            str(shears[len(shears) * k // 4]) for k in range(4)) + " %d" % shears[-1])
        for part, entry in self.parts.items():
            out.append("%s: %d groups, %d entries; per tile %s" % (
                part, entry["groups"], entry["entries"],
                "; ".join("%s %s" % (name, " ".join(str(c) for c in entry[name])) for name in self.COUNTS)))
        return out


# Traversal-unit rules

def check_rules(case):
    """The three rules as the records keep them. The bench sends a group's leaves
    only after its rays, and a ray that is not offered early only once its group
    is free, so the records need every group's rays and its leaves in one run
    that ends with leaf_end, and no early offers."""
    groups = {}
    for instance, _, _, early, word in case.rays:
        assert early == cases.EARLY_NONE, "ray offered early"
        lanes = groups.setdefault(instance, (word >> 4 & 0xF, set()))[1]
        assert word & 0xF not in lanes, "ray sent twice in one group"
        lanes.add(word & 0xF)
    ended = []
    current = None
    for instance, _, _, group, flags, _ in case.leaves:
        assert instance in groups and group == groups[instance][0], "leaf without the rays of its group"
        assert current in (None, instance) and instance not in ended, "leaves of two groups interleaved"
        assert not flags & 0b100 or (flags & 0b011) == 0b011, "null transfer that does not end its group"
        current = instance
        if (flags & 0b011) == 0b011:
            ended.append(instance)
            current = None
    assert current is None and ended == sorted(groups), "group without its last leaf"


def case_bounds():
    case = cases.Case(model, NAME, SEED, "filter bounds in every lane, small-det hits, replay bursts, rewinds "
                                         "over null and last entries, commits during a retire, exact take timing")
    rng = case.rng
    tally = Tally()
    case.watchdog(30000)
    case.hit_ready(cases.READY_HIGH)

    # Exact unit take timing, with no refusal allowed
    case.clear(pause=True)
    length = take_timing_group(case, rng, tally)
    case.wait_leaves(len(case.leaves), timeout=2 * length + 100)
    case.wait(60)
    case.write(cases.REG_CONTROL, 0)
    case.check_counters(no_rewinds=True)
    case.clear()

    # Everything else, refusals included
    bound_groups(case, rng, tally)
    tiny_groups(case, rng, tally)
    burst_groups(case, rng, tally)
    rewind_groups(case, rng, tally)
    commit_groups(case, rng, tally)
    case.check_counters(rewinds_at_least=1)

    # The same take at every other offset from a turn of the exact unit's ring,
    # which must park while the unit is idle and not keep turning
    for lead in range(0, 16, 2):
        case.clear(pause=True)
        length = take_timing_group(case, rng, tally, lead)
        case.wait_leaves(len(case.leaves), timeout=2 * length + 100)
        case.wait(60)
        case.write(cases.REG_CONTROL, 0)
        case.check_counters(no_rewinds=True)
    case.end()
    check_rules(case)
    tally.check()
    return case, tally


def main(argv):
    parser = argparse.ArgumentParser(description="write tests/cases/bounds.hex")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--summary", action="store_true", help="print the pairs of every lane and part")
    args = parser.parse_args(argv)
    case, tally = case_bounds()
    # Case.lines names the other generator in its first line
    lines = case.lines()
    lines[0] = "// generated by tests/gen_bounds.py from fixed seeds; do not edit"
    path = os.path.join(args.out, NAME + ".hex")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%-13s %5d rays %6d leaf transfers %4d groups %5d control" % (
        NAME, len(case.rays), len(case.leaves), case.instances, len(case.ctrl)))
    if args.summary:
        print("\n".join(tally.lines()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
