#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wfe_ref as ref
from wfe_ref import Group, Record

COMMAND = "python3 model/make_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COORDINATE_MAX = 0xFFFF
ALWAYS_OPEN = dict(level=10, threshold=65535)


def clip(value):
    return max(0, min(COORDINATE_MAX, int(round(value))))


def opening(size, theta):
    radius = size / theta
    level = 0
    while radius / (1 << level) > 255:
        level += 1
    return dict(level=level, threshold=min(65535, max(1, math.ceil((radius / (1 << level)) ** 2))))


def make_group(group_id, root, members, valid_mask=ref.MEMBER_MASK):
    return Group(group_id, root, valid_mask, tuple(tuple(m) for m in members))


def scatter(rng, center, sigma, count):
    return [tuple(clip(c + rng.gauss(0, sigma)) for c in center) for _ in range(count)]


class Tree:
    def __init__(self):
        self.nodes = {}

    def add(self, node_id, **fields):
        node_id &= ref.ID_MASK
        if node_id in self.nodes:
            raise ValueError(f"node {node_id:#08x} allocated twice")
        self.nodes[node_id] = Record(**fields)
        return node_id

    def block(self, first_id, children):
        """Add a sibling block; children is a list of field dicts."""
        if not 1 <= len(children) <= 8:
            raise ValueError("a block holds 1 to 8 children")
        for index, fields in enumerate(children):
            self.add(first_id + index, **fields)
        return dict(first_child=first_id & ref.ID_MASK, child_count_m1=len(children) - 1)


# octree over particles

class Cell:
    def __init__(self, particles, corner, size):
        self.particles = particles
        self.corner = corner
        self.size = size
        self.children = []
        self.node_id = None


def build_octree(particles, corner, size, bucket):
    cell = Cell(particles, corner, size)
    if len(particles) <= bucket or size == 1:
        return cell
    half = size // 2
    octants = {}
    for particle in particles:
        position = particle[0]
        key = tuple(int(position[axis] >= corner[axis] + half) for axis in range(3))
        octants.setdefault(key, []).append(particle)
    for key in sorted(octants):
        child_corner = tuple(corner[axis] + half * key[axis] for axis in range(3))
        cell.children.append(build_octree(octants[key], child_corner, half, bucket))
    return cell


def allocate_breadth_first(root, first_id, reserved):
    """Give children consecutive IDs, level by level, keeping blocks off the reserved indices."""
    low, high = reserved
    root.node_id = first_id
    next_id = first_id + 1
    queue = [root]
    while queue:
        cell = queue.pop(0)
        count = len(cell.children)
        if not count:
            continue
        start = next_id & 0xFF
        if start < high and start + count > low:
            next_id = (next_id & ~0xFF) | high
        for index, child in enumerate(cell.children):
            child.node_id = next_id + index
        next_id += count
        queue.extend(cell.children)


def add_octree(tree, cell, theta):
    mass = sum(particle[1] for particle in cell.particles)
    center = tuple(clip(sum(p[0][axis] * p[1] for p in cell.particles) / mass) for axis in range(3))
    fields = dict(center=center, mass=mass, **opening(cell.size, theta))
    if cell.children:
        fields.update(first_child=cell.children[0].node_id, child_count_m1=len(cell.children) - 1)
        for child in cell.children:
            add_octree(tree, child, theta)
    else:
        fields.update(leaf=True)
    tree.add(cell.node_id, **fields)


def morton(position):
    code = 0
    for bit in range(16):
        for axis in range(3):
            code |= (position[axis] >> bit & 1) << (3 * bit + axis)
    return code


def clustered_particles(rng, count, clusters, tightest=150, widest=5000):
    centers = [tuple(rng.uniform(8000, 57535) for _ in range(3)) for _ in range(clusters)]
    spreads = [math.exp(rng.uniform(math.log(tightest), math.log(widest))) for _ in range(clusters)]
    limit = 65535 // count
    particles = []
    for index in range(count):
        if index % 4 == 3:
            position = tuple(rng.randint(0, COORDINATE_MAX) for _ in range(3))
        else:
            cluster = rng.randrange(clusters)
            position = scatter(rng, centers[cluster], spreads[cluster], 1)[0]
        particles.append((position, rng.randint(1, limit)))
    return particles


def particle_groups(rng, particles, count, root, first_group_id=0):
    ordered = sorted(particles, key=lambda particle: morton(particle[0]))
    chunks = len(ordered) // ref.MEMBERS
    groups = []
    for index in range(count):
        chunk = index * chunks // count
        members = [particle[0] for particle in ordered[chunk * 16:chunk * 16 + 16]]
        valid_mask = ref.MEMBER_MASK
        if index % 16 == 5:
            valid_mask &= ~rng.getrandbits(16) | 1
            members = [m if valid_mask >> i & 1 else tuple(rng.randint(0, COORDINATE_MAX) for _ in range(3))
                       for i, m in enumerate(members)]
        groups.append(make_group(first_group_id + chunk, root, members, valid_mask))
    return groups


# cases

def case_workload():
    rng = random.Random(0x5EED0001)
    theta = 1.2
    particles = clustered_particles(rng, 4000, 10)
    octree = build_octree(particles, (0, 0, 0), 65536, bucket=6)
    tree = Tree()

    # the hot region uses indices 0x60 to 0x7e only, which the octree never takes
    reserved = (0x60, 0x80)
    allocate_breadth_first(octree, 0x010000, reserved)
    add_octree(tree, octree, theta)
    groups = particle_groups(rng, particles, 48, 0x010000)

    # hot region: a block of four always-open nodes shared by two parents
    hot_root = 0x010060
    ordered = sorted(particles, key=lambda particle: morton(particle[0]))
    hot_members = []
    for index in range(4):
        start = (37 + 29 * index) * 16
        hot_members.append([particle[0] for particle in ordered[start:start + 16]])
    leaves = []
    for _ in range(24):
        near = rng.choice(rng.choice(hot_members))
        center = scatter(rng, near, 4000, 1)[0]
        leaves.append(dict(center=center, mass=rng.randint(1, 400), leaf=True, **opening(8192, theta)))
    inner = []
    for index in range(4):
        first = tree.block(0x010067 + 6 * index, leaves[6 * index:6 * index + 6])
        inner.append(dict(center=(0x8000, 0x8000, 0x8000), mass=1000, **first, **ALWAYS_OPEN))
    links = tree.block(0x010063, inner)
    tree.block(0x010061, [dict(center=(0x4000, 0x8000, 0x8000), mass=2000, **links, **ALWAYS_OPEN),
                          dict(center=(0xC000, 0x8000, 0x8000), mass=2000, **links, **ALWAYS_OPEN)])
    tree.add(hot_root, center=(0x8000, 0x8000, 0x8000), mass=4000, first_child=0x010061,
             child_count_m1=1, **ALWAYS_OPEN)
    for index, members in enumerate(hot_members):
        groups.append(make_group(0x8000 + index, hot_root, members))

    notes = ("An octree over 4,000 clustered particles (at most 6 a leaf, opening angle 1.2) with "
             "breadth-first node IDs from 0x010000, walked by 48 groups of 16 particles adjacent in "
             "Morton order, three of them with members outside their valid mask at random positions. "
             "The last four groups (0x8000 to 0x8003) start at 0x010060, whose two children share one "
             "block of four nodes with 24 leaves, so that block is walked twice and the second pass hits "
             "the node buffer. No octree node uses indices 0x60 to 0x7f.")
    return tree.nodes, groups, notes


def case_tags():
    rng = random.Random(0x5EED0002)
    theta = 0.8
    particles = clustered_particles(rng, 260, 3, tightest=40, widest=250)
    octree = build_octree(particles, (0, 0, 0), 65536, bucket=5)
    tree = Tree()

    # every block crosses a multiple of 256, pages alias in the low 8 bits
    pages = [0x0002 + index for index in range(40)] + [0x8000, 0xABCD, 0x7F00, 0x00FF, 0x1234]
    octree.node_id = 0x0001FE
    queue = [octree]
    wrapped = False
    blocks = 0
    while queue:
        cell = queue.pop(0)
        count = len(cell.children)
        if not count:
            continue
        blocks += 1
        if not wrapped and blocks > 3 and count >= 4:
            first = 0xFFFFFE
            wrapped = True
        else:
            page = pages.pop(0) if pages else rng.randint(0x0100, 0xFFFE)
            first = page << 8 | (0x100 - max(1, count // 2)) if count > 1 else page << 8 | 0xFF
        for index, child in enumerate(cell.children):
            child.node_id = (first + index) & ref.ID_MASK
        queue.extend(cell.children)
    add_octree(tree, octree, theta)
    groups = particle_groups(rng, particles, 16, octree.node_id, first_group_id=0x0100)

    notes = ("An octree over 260 particles in three tight clusters whose sibling blocks cross a "
             "multiple of 256, so most blocks share indices 0xfc to 0x03 under different tags. The root "
             "is 0x0001fe, and one block runs from 0xfffffe through 0x000000 to 0x000002.")
    return tree.nodes, groups, notes


def case_wide():
    rng = random.Random(0x5EED0003)
    tree = Tree()

    def tight_leaves(center, count, spread, size):
        return [dict(center=tuple(clip(c + rng.randint(-spread, spread)) for c in center),
                     mass=rng.randint(1, 300), leaf=True, **opening(size, 0.7)) for _ in range(count)]

    # west: tight blocks under a node at x = 0x2000
    west_children = []
    for index in range(8):
        center = tuple(c + rng.randint(-100, 100) for c in (0x2000, 0x8000, 0x8000))
        first = tree.block(0x020100 + 16 * index, tight_leaves(center, rng.randint(3, 8), 30, 64))
        west_children.append(dict(center=center, mass=1200, **first, **opening(256, 0.7)))
    west = tree.block(0x020010, west_children)

    # east: far-apart children under a node at x = 0xc000, then blocks at the edge of the offset range
    east_centers = [(0xA000, 0x6000, 0x8000), (0xE000, 0xA000, 0x8000), (0xC000, 0x8000, 0x2000),
                    (0xC000, 0x8000, 0xE000)]
    east_children = []
    for index, center in enumerate(east_centers):
        first = tree.block(0x020200 + 16 * index, tight_leaves(center, 6, 40, 128))
        east_children.append(dict(center=center, mass=2000, **first, **opening(0x4000, 0.7)))
    edge_spreads = [(127, 0, 0), (-128, 0, 0), (128, 0, 0), (-129, 0, 0), (0, 255, 0), (0, 0, 256),
                    (0, -255, 0), (200, -200, 100)]
    edge_children = []
    for index, offset in enumerate(edge_spreads):
        base = (0xB000 + 0x100 * index, 0x9000, 0x7000)
        other = tuple(b + o for b, o in zip(base, offset))
        pair = [dict(center=base, mass=50, leaf=True, **opening(64, 0.7)),
                dict(center=other, mass=60, leaf=True, **opening(64, 0.7))]
        first = tree.block(0x020300 + 16 * index, pair)
        edge_children.append(dict(center=base, mass=110, **first, **opening(512, 0.7)))
    edges = tree.block(0x020020, edge_children)
    east_children.append(dict(center=(0xB400, 0x9000, 0x7000), mass=880, **edges, **opening(0x1000, 0.7)))

    # a block on both sides of the coordinate wrap, and one at the corners of the cube
    wrap = tree.block(0x020400, [
        dict(center=(0xFFF0, 0x0010, 0x8000), mass=10, leaf=True, level=0, threshold=9000),
        dict(center=(0x0010, 0xFFF0, 0x8000), mass=10, leaf=True, level=0, threshold=9000)])
    corners = tree.block(0x020410, [dict(center=(0, 0, 0), mass=5, leaf=True, level=0, threshold=65535),
                                    dict(center=(0xFFFF, 0xFFFF, 0xFFFF), mass=5, leaf=True, level=0,
                                         threshold=65535)])
    east_children.append(dict(center=(0x8000, 0x8000, 0x8000), mass=20, **wrap, **ALWAYS_OPEN))
    east_children.append(dict(center=(0x8000, 0x8000, 0x8000), mass=10, **corners, **ALWAYS_OPEN))
    east = tree.block(0x020030, east_children)

    tree.block(0x020001, [dict(center=(0x2000, 0x8000, 0x8000), mass=9600, **west, **opening(0x8000, 0.7)),
                          dict(center=(0xC000, 0x8000, 0x8000), mass=9000, **east, **opening(0x8000, 0.7))])
    root = tree.add(0x020000, center=(0x7000, 0x8000, 0x8000), mass=20000, first_child=0x020001,
                    child_count_m1=1, **ALWAYS_OPEN)

    # members near leaves, in both halves, at the wrap and at the corners
    anchors = [record.center for node_id, record in sorted(tree.nodes.items()) if record.leaf]
    groups = []
    for index in range(16):
        anchor = anchors[rng.randrange(len(anchors))]
        members = scatter(rng, anchor, rng.choice([20, 200, 2000]), 12)
        members += [(0xFFF8, 0x0008, 0x8000), (0x0000, 0x0000, 0x0000), (0xFFFF, 0xFFFF, 0xFFFF),
                    tuple(rng.randint(0, COORDINATE_MAX) for _ in range(3))]
        groups.append(make_group(0x0200 + index, root, members))

    notes = ("A root whose children sit at x = 0x2000 and 0xc000, so their block and the blocks under "
             "the east node span more than 255 in an axis, beside tight blocks that span less than 255. "
             "Pairs at 0x020300 to 0x020370 span 127, -128, 128, -129, 255, 256, -255 and mixed from the "
             "first center. One block straddles the coordinate wrap (0xfff0 and 0x0010) and one holds the "
             "corners of the cube.")
    return tree.nodes, groups, notes


def sum_of_squares(total, limit, rng):
    """Random (qx, qy, qz) with qx^2 + qy^2 + qz^2 = total and every q <= limit, or None."""
    solutions = []
    for qx in range(min(limit, math.isqrt(total)) + 1):
        for qy in range(min(limit, math.isqrt(total - qx * qx)) + 1):
            rest = total - qx * qx - qy * qy
            qz = math.isqrt(rest)
            if qz * qz == rest and qz <= limit:
                solutions.append((qx, qy, qz))
    return rng.choice(solutions) if solutions else None


def mirrored_pair(rng, center, level, total, negative_first=True):
    """Two members mirrored about center whose sums are total, deltas off multiples of 2^level."""
    reach = min(min(c, COORDINATE_MAX - c) for c in center)
    scale = 1 << level
    terms = sum_of_squares(total, (reach - 1) // scale if level else reach, rng)
    if terms is None:
        raise ValueError(f"no mirrored pair with sum {total} at level {level}")
    deltas = []
    for q in terms:
        residue = rng.randint(1, min(scale - 1, reach - q * scale)) if level else 0
        sign = -1 if negative_first or rng.random() < 0.5 else 1
        deltas.append(sign * (q * scale + residue))
    first = tuple(c + d for c, d in zip(center, deltas))
    second = tuple(c - d for c, d in zip(center, deltas))
    return [first, second]


def case_mirror():
    rng = random.Random(0x5EED0004)
    tree = Tree()

    # (level, threshold, center, leaf) of each target
    targets = [
        (4, 2, (0x1000, 0x1000, 0x1000), False),
        (4, 250, (0x3000, 0x5000, 0x7000), False),
        (0, 100, (0x9000, 0x2000, 0x4000), True),
        (1, 1002, (0x6000, 0xA000, 0x3000), True),
        (7, 26, (0x5000, 0x3000, 0xB000), True),
        (12, 50, (0x8800, 0x7800, 0x8000), True),
        (15, 1, (0x8000, 0x7FFF, 0x8001), True),
        (15, 2, (0xC000, 0xC000, 0xC000), True),
    ]
    children = []
    for index, (level, threshold, center, leaf) in enumerate(targets):
        fields = dict(center=center, mass=100 + index, level=level, threshold=threshold)
        if leaf:
            children.append(dict(leaf=True, **fields))
            continue
        leaves = []
        for offset in range(4):
            leaf_center = tuple(c + rng.randint(-40, 40) for c in center)
            leaves.append(dict(center=leaf_center, mass=10 + offset, leaf=True, level=2,
                               threshold=rng.randint(20, 80)))
        children.append(dict(**tree.block(0x000300 + 0x10 * index, leaves), **fields))

    # the last target shares a block with the extreme thresholds, 65535 and 0
    widest = (0x4000, 0x4000, 0xC000)
    closed = (0x4000, 0xC000, 0x4000)
    extremes = [children.pop(),
                dict(center=widest, mass=200, leaf=True, level=0, threshold=65535),
                dict(center=closed, mass=201, leaf=True, level=0, threshold=0)]
    children.append(dict(center=(0x6000, 0x6000, 0x6000), mass=500, **tree.block(0x000400, extremes),
                         **ALWAYS_OPEN))
    first = tree.block(0x000200, children)
    root = tree.add(0x000100, center=(0x8000, 0x8000, 0x8000), mass=4000, level=12, threshold=65535, **first)

    groups = []
    for index, (level, threshold, center, leaf) in enumerate(targets):
        for variant in range(2):
            members = []
            if level == 15 and threshold == 2:
                # q = 1 is only reachable below this center, so these members are not mirrored
                for axes in ([-32769, -1, 0], [-40000, 0, -5], [-32769, -32770, 0], [-49152, -32771, -32769],
                             [-32768, 16383, 0], [-1, -32767, 3], [-33000 - variant, 0, 0], [0, 0, 0]):
                    members.append(tuple(c + d for c, d in zip(center, axes)))
                for _ in range(4):
                    members += mirrored_pair(rng, center, level, 0)
            elif level == 15:
                for _ in range(8):
                    members += mirrored_pair(rng, center, level, 0, negative_first=variant == 0)
            else:
                sums = [threshold - 1, threshold, threshold + 1, threshold - 1, threshold + 1, threshold, 0]
                for total in sums:
                    members += mirrored_pair(rng, center, level, total, negative_first=variant == 0)
                far = (1024 * (1 << level) + rng.randint(1, 3 * (1 << level)), 2, 1)
                if far[0] <= min(min(c, COORDINATE_MAX - c) for c in center):
                    # saturates to 1023 but keeps a small value if truncated to 10 bits
                    members.append(tuple(c - d for c, d in zip(center, far)))
                    members.append(tuple(c + d for c, d in zip(center, far)))
                else:
                    members += mirrored_pair(rng, center, level, threshold - 1, negative_first=False)
            groups.append(make_group(0x0300 + 2 * index + variant, root, members))

    # 65535 is not a sum of three squares, so 65534 and 65536 bracket the widest threshold
    for variant in range(2):
        members = []
        for total in (65534, 65536, 65533, 65537, 0, 65534):
            members += mirrored_pair(rng, widest, 0, total, negative_first=variant == 0)
        members += [closed] + mirrored_pair(rng, closed, 0, 1) + [closed]
        groups.append(make_group(0x0310 + variant, root, members))

    notes = ("A root over eight target nodes at levels 0, 1, 4, 7, 12 and 15. Each group puts mirrored "
             "member pairs about one target, with deltas that are not multiples of the level's power of "
             "two and sums of threshold - 1, threshold and threshold + 1. Targets at levels 0 and 1 also "
             "get a pair that saturates (a shifted value just above 1023). At level 15, q = 1 is reachable "
             "only on the negative side, so one target takes unmirrored members there. Groups 0x0310 and "
             "0x0311 test a threshold of 65535 with sums of 65533, 65534, 65536 and 65537, and a "
             "threshold of 0 with sums of 0 and 1.")
    return tree.nodes, groups, notes


def case_overflow():
    rng = random.Random(0x5EED0005)
    tree = Tree()
    center = (0x8000, 0x8000, 0x8000)
    levels = 40

    # chain node k opens for sums below 4000 - 50k, and four blocks put the leaf first so that
    # depth 35 pops and pushes with a full stack
    def chain_block(depth):
        leaf = dict(center=tuple(c + rng.randint(-300, 300) for c in center), mass=depth, leaf=True,
                    level=0, threshold=rng.choice([1, 40000]))
        deep = dict(center=center, mass=1000 - depth, level=0, threshold=4000 - 50 * depth)
        if depth < levels:
            deep.update(first_child=0x030000 + 2 * (depth + 1), child_count_m1=1)
        else:
            deep.update(leaf=True)
        return [leaf, deep] if depth in (8, 16, 24, 35) else [deep, leaf]

    for depth in range(1, levels + 1):
        tree.block(0x030000 + 2 * depth, chain_block(depth))
    root = tree.add(0x030001, center=center, mass=5000, first_child=0x030002, child_count_m1=1,
                    level=0, threshold=65535)

    def member_opening_to(depth):
        while True:
            terms = sum_of_squares(4000 - 50 * depth - rng.randint(1, 50), 1023, rng)
            if terms:
                return tuple(c + q for c, q in zip(center, terms))

    # the deepest member of a group sets how far its walk goes
    groups = []
    for index, deepest in enumerate([5, 12, 20, 30, 33, 34, 35, 36, 37, 38, 39, 40]):
        members = [member_opening_to(deepest)]
        members += [member_opening_to(rng.randint(1, deepest)) for _ in range(11)]
        members += [tuple(rng.randint(0, COORDINATE_MAX) for _ in range(3)) for _ in range(4)]
        groups.append(make_group(0x0400 + index, root, members, 0x0FFF))

    notes = ("A chain of 40 non-leaf nodes below the root 0x030001, each with a leaf sibling after it "
             "except at depths 8, 16, 24 and 35, where the leaf comes first, so the stack grows by one on "
             "the other levels. Each group's deepest member sets how far it descends. Group 0x0405 "
             "fills the stack to 32 by a push, group 0x0406 pops and pushes at 32, and groups 0x0407 to "
             "0x040b make a push that would take the stack to 33 and end with an error-end entry.")
    return tree.nodes, groups, notes


def case_shared():
    rng = random.Random(0x5EED0006)
    tree = Tree()
    children = []
    for index in range(8):
        center = tuple(0x4000 + 0x1000 * (index >> axis & 1) for axis in range(3))
        leaves = [dict(center=tuple(c + rng.randint(-0x60, 0x60) for c in center), mass=rng.randint(1, 100),
                       leaf=True, **opening(0x400, 0.8)) for _ in range(4)]
        children.append(dict(center=center, mass=400, **tree.block(0x040100 + 8 * index, leaves),
                             **opening(0x1000, 0.8)))
    root = tree.add(0x040000, center=(0x4800, 0x4800, 0x4800), mass=3200,
                    **tree.block(0x040001, children), **opening(0x2000, 0.8))

    common = scatter(rng, (0x4800, 0x4800, 0x4800), 0x600, 16)
    groups = [make_group(0x0500 + index, root, common) for index in range(12)]
    for index in range(3):
        groups.append(make_group(0x0510 + index, root, scatter(rng, (0x4000, 0x5000, 0x4000), 0x800, 16),
                                 rng.getrandbits(16) | 1))
    groups.append(make_group(0x0520, root, common, 0x0000))

    notes = ("A root, eight children and 32 leaves. Groups 0x0500 to 0x050b have the same members and "
             "walk the same nodes in the same order, so lanes and slots miss one node at nearly the same "
             "time. Three groups have partial valid masks, and group 0x0520 has an empty valid mask, which "
             "visits the root and ends with mask 0.")
    return tree.nodes, groups, notes


def case_park():
    rng = random.Random(0x5EED0007)
    tree = Tree()
    groups = []
    for index in range(8):
        base = 0x050000 + 0x20 * index
        center = (0x1000 + 0x1C00 * index, 0x8000, 0x8000)
        children = []
        for child in range(8):
            child_center = tuple(c + rng.randint(-0x200, 0x200) for c in center)
            fields = dict(center=child_center, mass=100, **ALWAYS_OPEN)
            if child < 2:
                leaves = [dict(center=tuple(c + rng.randint(-0x40, 0x40) for c in child_center), mass=10,
                               leaf=True, **ALWAYS_OPEN) for _ in range(8)]
                fields.update(tree.block(base + 0x10 + 8 * child, leaves))
            else:
                fields.update(leaf=True)
            children.append(fields)
        root = tree.add(base, center=center, mass=800, **tree.block(base + 1, children), **ALWAYS_OPEN)
        groups.append(make_group(0x0600 + index, root, scatter(rng, center, 0x100, 16)))

    notes = ("Eight groups on eight separate subtrees of 25 nodes whose every node opens. Each root, "
             "block of eight children and block of eight leaves is a separate miss, so with all eight "
             "slots started together every slot parks and all eight miss-table entries are taken.")
    return tree.nodes, groups, notes


def case_edges():
    rng = random.Random(0x5EED0008)
    tree = Tree()
    groups = []
    always_open = dict(center=(0x8000, 0x8000, 0x8000), level=15, threshold=65535)

    def subtree(index, children, mass=1000):
        base = 0x060000 + 0x20 * index
        root = tree.add(base, mass=mass, **tree.block(base + 1, children), **always_open)
        return base, root

    def place(center, deltas):
        return tuple(c + d for c, d in zip(center, deltas))

    # far distances: a shifted magnitude whose only bit above bit 9 is bit b (10 to 15) saturates
    # to 1023, and keeps a small value if that bit were lost. Every opening-test unit (members m
    # and m + 8) meets every axis, bit and level (0 to 2), on a random side
    combos = [(axis, bit, level) for level in range(3) for bit in range(10, 16 - level) for axis in range(3)]
    unit_pairs = []
    for unit in range(8):
        pairs = []
        for level in range(3):
            items = [combo for combo in combos if combo[2] == level]
            rng.shuffle(items)
            if len(items) % 2:
                items.append(items[0])
            pairs += [items[k:k + 2] for k in range(0, len(items), 2)]
        shift = 3 * unit % len(pairs)
        unit_pairs.append(pairs[shift:] + pairs[:shift])
    far_groups = len(unit_pairs[0])
    for g in range(far_groups):
        leaves = []
        members = [None] * 16
        for unit in range(8):
            pair = unit_pairs[unit][g]
            level = pair[0][2]
            sign = rng.choice((1, -1))
            deltas = []
            for axis, bit, _ in pair:
                small = rng.randint(1, 20)
                magnitude = ((1 << bit) + small) << level | rng.randint(0, (1 << level) - 1)
                delta = [rng.randint(0, 3 << level) * rng.choice((1, -1)) for _ in range(3)]
                delta[axis] = sign * magnitude
                deltas.append(delta)
            center = []
            for axis in range(3):
                low = max([0] + [-delta[axis] for delta in deltas])
                high = 0xFFFF - max([0] + [delta[axis] for delta in deltas])
                center.append(rng.randint(low, high))
            center = tuple(center)
            members[unit] = place(center, deltas[0])
            members[unit + 8] = place(center, deltas[1])
            leaves.append(dict(center=center, mass=rng.randint(1, 999), leaf=True, level=level, threshold=65535))
        _, root = subtree(len(groups), leaves)
        groups.append(make_group(0x0700 + len(groups), root, members))

    # near the threshold: every member's sum equals T, with squares of up to 255; leaf A (threshold
    # T) accepts every member and leaf B (T + 1) opens every member, so a sum off by one either way
    # changes an entry. Members take the decompositions that add the most pairs of set bits (bits 0
    # to 7) not yet seen on their unit (m mod 8) and axis, until every unit has every pair on every axis
    def bit_pairs(q):
        return [(low, high) for low in range(8) for high in range(low + 1, 8) if q >> low & 1 and q >> high & 1]

    wanted = {(unit, axis, low, high) for unit in range(8) for axis in range(3)
              for low in range(8) for high in range(low + 1, 8)}
    covered = set()
    square_groups = 0
    while square_groups < 12 or wanted - covered:
        level = rng.randint(0, 3)
        total = rng.randint(16384, 65534) if square_groups % 3 else rng.randint(4096, 16383)
        solutions = []
        for qx in range(min(255, math.isqrt(total)) + 1):
            for qy in range(min(255, math.isqrt(total - qx * qx)) + 1):
                rest = total - qx * qx - qy * qy
                qz = math.isqrt(rest)
                if qz * qz == rest and qz <= 255:
                    solutions.append((qx, qy, qz))
        if len(solutions) < 16:
            continue
        rng.shuffle(solutions)
        reach = (256 << level) + (1 << level)
        center = tuple(rng.randint(reach, 0xFFFF - reach) for _ in range(3))
        members = []
        for m in range(16):
            def gain(qs):
                return len({(m % 8, axis, low, high) for axis, q in enumerate(qs) for low, high in bit_pairs(q)}
                           - covered)
            qs = max(solutions, key=gain)
            solutions.remove(qs)
            deltas = [rng.choice((1, -1)) * (q << level | rng.randint(0, (1 << level) - 1)) for q in qs]
            members.append(place(center, deltas))
            covered |= {(m % 8, axis, low, high) for axis, q in enumerate(qs) for low, high in bit_pairs(q)}
        leaves = [dict(center=center, mass=rng.randint(1, 999), leaf=True, level=level, threshold=total),
                  dict(center=center, mass=rng.randint(1, 999), leaf=True, level=level, threshold=total + 1)]
        if square_groups % 2:
            leaves.reverse()
        _, root = subtree(len(groups), leaves)
        groups.append(make_group(0x0700 + len(groups), root, members))
        square_groups += 1

    # each member opens alone: members far apart, each node centered on one member with a
    # threshold that only a member within a few units passes, as a leaf and as an inner node
    # whose one child opens for the member alone
    for variant in range(4):
        members = [(0x0800 + 0x0E00 * m + rng.randint(0, 0x100), rng.randint(0x1000, 0xF000),
                    rng.randint(0x1000, 0xF000)) for m in range(16)]
        half = variant % 2
        base = 0x060000 + 0x20 * len(groups)
        children = []
        for k in range(8):
            m = 8 * half + k
            offset = tuple(rng.randint(-2, 2) for _ in range(3))
            fields = dict(center=place(members[m], offset), mass=rng.randint(1, 999), level=0,
                          threshold=rng.randint(13, 200))
            if variant >= 2:
                fields.update(tree.block(base + 9 + k, [dict(center=members[m], mass=m + 1, leaf=True,
                                                             level=0, threshold=1)]))
            else:
                fields.update(leaf=True)
            children.append(fields)
        _, root = subtree(len(groups), children)
        groups.append(make_group(0x0700 + len(groups), root, members))

    notes = ("Small subtrees at 0x060000 that reach the edges of the opening test member by member. "
             f"Groups 0x0700 to 0x{0x0700 + far_groups - 1:04x} put each member far from one leaf along one "
             "axis, with a shifted magnitude whose only bit above bit 9 is one of bits 10 to 15, so that it "
             "must saturate; every unit of the test array meets every axis, bit and level (0 to 2). The next "
             f"{square_groups} groups give every member the same sum T of three squares of up to 255 from "
             "two leaves of thresholds T and T + 1 at levels 0 to 3, covering every pair of set bits in "
             "bits 0 to 7 of each axis on every unit (members m and m + 8). The last four groups have each member open alone, on a leaf and on "
             "an inner node whose one child then opens for that member only.")
    return tree.nodes, groups, notes


CASES = [
    ("workload", case_workload),
    ("tags", case_tags),
    ("wide", case_wide),
    ("mirror", case_mirror),
    ("overflow", case_overflow),
    ("shared", case_shared),
    ("park", case_park),
    ("edges", case_edges),
]


# sequential sketch of the lanes' node buffers and the cache

def traffic_sketch(groups, walks, lanes=4, slots=2, sets=256, ways=4):
    """Walk the groups in order on lanes x slots, one visit per slot in turn, with no timing."""
    buffers = [dict() for _ in range(lanes)]
    cache = [[] for _ in range(sets)]
    fetched = set()
    figures = dict(buffer_misses=0, cache_misses=0, evictions=0, refetches=0, fetches=0)
    pending = list(zip(groups, walks))
    active = [None] * (lanes * slots)

    def fill(lane, node_id):
        ways_of_set = cache[node_id & 0xFF]
        if node_id in ways_of_set:
            ways_of_set.remove(node_id)
        elif len(ways_of_set) == ways:
            ways_of_set.pop(0)
            figures["evictions"] += 1
        ways_of_set.append(node_id)
        buffers[lane][node_id & 0xFF] = node_id

    while pending or any(active):
        for slot in range(len(active)):
            if active[slot] is None and pending:
                active[slot] = iter(pending.pop(0)[1].trace)
            if active[slot] is None:
                continue
            visit = next(active[slot], None)
            if visit is None:
                active[slot] = None
                continue
            lane = slot // slots
            node_id, remaining = visit
            if buffers[lane].get(node_id & 0xFF) == node_id:
                continue
            figures["buffer_misses"] += 1
            ways_of_set = cache[node_id & 0xFF]
            if node_id in ways_of_set:
                fill(lane, node_id)
                continue
            figures["cache_misses"] += 1
            figures["fetches"] += 1
            if node_id in fetched:
                figures["refetches"] += 1
            for index in range(remaining + 1):
                block_id = (node_id + index) & ref.ID_MASK
                fetched.add(block_id)
                fill(lane, block_id)
    return figures


def write_file(path, digits, words):
    with open(path, "w") as handle:
        handle.write(ref.format_line(len(words), digits) + "\n")
        for word in words:
            handle.write(ref.format_line(word, digits) + "\n")


def span(centers, modular=False):
    widest = 0
    for axis in range(3):
        values = sorted(center[axis] for center in centers)
        gaps = [b - a for a, b in zip(values, values[1:])] + [values[0] + 0x10000 - values[-1]]
        widest = max(widest, 0x10000 - max(gaps) if modular else values[-1] - values[0])
    return widest


def compressible_blocks(nodes):
    """Count the blocks whose centers span at most 255 in every axis.

    A response in the compressed format carries one level for all its records, so any
    tail of a block that could be compressed, even across the coordinate wrap, must
    share one level.
    """
    blocks = {(record.first_child, record.child_count_m1 + 1) for record in nodes.values() if not record.leaf}
    compressible = 0
    for first, count in sorted(blocks):
        records = [nodes[(first + index) & ref.ID_MASK] for index in range(count)]
        for start in range(count):
            tail = records[start:]
            centers = [r.center for r in tail]
            tight = min(span(centers), span(centers, modular=True)) <= 255
            if tight and len({r.level for r in tail}) > 1:
                raise ValueError(f"block {first:#08x} has a compressible tail with mixed levels")
        compressible += span([r.center for r in records]) <= 255
    return compressible, len(blocks)


def write_case(folder, name, nodes, groups, notes):
    os.makedirs(folder, exist_ok=True)
    if len({group.group_id for group in groups}) != len(groups):
        raise ValueError(f"{name}: group IDs repeat")
    compressible, blocks = compressible_blocks(nodes)
    walks = [ref.walk(group, nodes) for group in groups]
    expected = [word for result in walks for word in result.entries]

    write_file(f"{folder}/nodes.hex", ref.NODE_LINE_DIGITS,
               [ref.pack_node_line(node_id, nodes[node_id]) for node_id in sorted(nodes)])
    write_file(f"{folder}/groups.hex", ref.GROUP_LINE_DIGITS, [ref.pack_group(group) for group in groups])
    write_file(f"{folder}/expected.hex", ref.ENTRY_LINE_DIGITS, expected)

    figures = dict(nodes=len(nodes), groups=len(groups), entries=len(expected),
                   visits=sum(result.visits for result in walks),
                   visited=len({node_id for result in walks for node_id, _ in result.trace}),
                   depth=max(result.max_depth for result in walks),
                   overflows=sum(result.overflow for result in walks),
                   blocks=blocks, compressible=compressible)
    figures.update(traffic_sketch(groups, walks))
    with open(f"{folder}/README.rst", "w") as handle:
        handle.write(f"{name}\n{'=' * len(name)}\n\n")
        handle.write(f"Generated by ``{COMMAND}`` from the project root. Do not edit.\n\n")
        handle.write(wrap(notes) + "\n\n")
        handle.write(wrap(f"{figures['nodes']:,} nodes, {figures['groups']} groups, {figures['visits']:,} "
                          f"visits of {figures['visited']:,} distinct nodes, {figures['entries']:,} entries, "
                          f"deepest stack {figures['depth']}, {figures['overflows']} overflows. "
                          f"{figures['compressible']} of {figures['blocks']} sibling blocks span at most "
                          f"255 in every axis.") + "\n")
    return figures


def wrap(text, width=78):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


FILE_TABLE = """\
============ ================================================================ ==== ======
file         data line                                                        bits digits
============ ================================================================ ==== ======
nodes.hex    {node_id[23:0], record[127:0]}, by node ID                       152  38
groups.hex   {group_id[15:0], root[23:0], valid_mask[15:0], members[767:0]}   824  206
expected.hex interaction-list entry                                           128  32
============ ================================================================ ==== ======
"""


def write_index(out, table):
    columns = ["case", "nodes", "groups", "visits", "entries", "overflows", "buffer_misses",
               "cache_misses", "evictions", "refetches"]
    headings = ["case", "nodes", "groups", "visits", "entries", "overflows", "buffer misses",
                "cache misses", "evictions", "refetches"]
    rows = [[name] + [f"{figures[column]:,}" for column in columns[1:]] for name, figures in table]
    widths = [max(len(heading), *(len(row[index]) for row in rows)) for index, heading in enumerate(headings)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    with open(f"{out}/README.rst", "w") as handle:
        handle.write("Walk cases\n==========\n\n")
        handle.write(f"Generated by ``{COMMAND}`` from the project root. Do not edit.\n\n")
        handle.write(wrap(
            "Each folder holds three files for $readmemh. The first line of each file is its number of "
            "data lines, zero-padded to the width of a data line. The entries in expected.hex are those "
            "of group 0 in order, ending with its end-of-group or error-end entry, then those of group "
            "1, and so on in the order of groups.hex.") + "\n\n")
        handle.write(FILE_TABLE + "\n")
        handle.write(wrap(
            "The misses, evictions and refetches come from a sketch that walks the groups on four "
            "lanes of two slots in turn, one visit each, with a 256-entry direct-mapped node buffer per "
            "lane and a 4-way least-recently-used cache of 1,024 nodes, and no timing. They are "
            "estimates of what the tile will see, not measurements.") + "\n\n")
        handle.write(rule + "\n" + line(headings) + "\n" + rule + "\n")
        for row in rows:
            handle.write(line(row) + "\n")
        handle.write(rule + "\n")


def generate(out):
    table = []
    for name, builder in CASES:
        nodes, groups, notes = builder()
        table.append((name, write_case(f"{out}/{name}", name, nodes, groups, notes)))
    write_index(out, table)
    return table


def compare(generated, committed):
    differences = []
    for folder, _, files in os.walk(generated):
        for name in files:
            fresh = os.path.join(folder, name)
            relative = os.path.relpath(fresh, generated)
            old = os.path.join(committed, relative)
            if not os.path.exists(old) or not filecmp.cmp(fresh, old, shallow=False):
                differences.append(relative)
    # only the case folders and the index are generated; other inputs share tests/cases
    owned = {name for name, _ in CASES} | set(os.listdir(generated))
    for folder, _, files in os.walk(committed):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), committed)
            if relative.split(os.sep)[0] not in owned:
                continue
            if not os.path.exists(os.path.join(generated, relative)):
                differences.append(relative)
    return sorted(differences)


def replay(committed):
    """Walk every committed case from its own files and compare with its expected.hex."""
    failures = []
    for name, _ in CASES:
        nodes, groups, expected = ref.load_case(f"{committed}/{name}")
        walked = [word for group in groups for word in ref.walk(group, nodes).entries]
        if walked != expected:
            failures.append(name)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the walk cases of the testbench.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(scratch)
            differences = compare(scratch, arguments.out)
        failures = replay(arguments.out)
        for relative in differences:
            print(f"differs from the generator: {relative}")
        for name in failures:
            print(f"expected.hex does not match the model: {name}")
        if differences or failures:
            sys.exit(1)
        print(f"{len(CASES)} cases match the generator and the model")
        return

    for name, figures in generate(arguments.out):
        print(f"{name:10} " + " ".join(f"{key} {value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
