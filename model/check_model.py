#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wfe_ref as ref
from wfe_ref import Group, Record

failures = []


def check(name, got, want):
    if got != want:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, want {want!r}")
    else:
        print(f"ok   {name}")


def group(members, valid_mask, root, group_id=7):
    padded = list(members) + [members[0]] * (ref.MEMBERS - len(members))
    return Group(group_id, root, valid_mask, tuple(padded))


# mirrored deltas at level 4
center = 0x1000
check("-17 at level 4", ref.axis_term(center - 17, center, 4), 1)
check("+17 at level 4", ref.axis_term(center + 17, center, 4), 1)
check("-16 at level 4", ref.axis_term(center - 16, center, 4), 1)
check("-15 at level 4", ref.axis_term(center - 15, center, 4), 0)
node = Record(center=(center, center, center), mass=0, threshold=2, level=4)
pair = [(center - 17, center, center), (center + 17, center, center)]
check("mirrored pair opens at threshold 2", ref.open_vector(pair, node), 0b11)

# threshold boundary, sum 9*9 + 5*5 + 12*12 = 250
center = (0x2000, 0x3000, 0x4000)
negative = (0x2000 - 37, 0x3000 + 21, 0x4000 - 50)
positive = (0x2000 + 37, 0x3000 - 21, 0x4000 + 50)
check("sum at level 2", ref.distance_sum(negative, center, 2), 250)
check("mirrored sum at level 2", ref.distance_sum(positive, center, 2), 250)
for threshold, want in ((249, 0b00), (250, 0b00), (251, 0b11)):
    node = Record(center=center, mass=0, threshold=threshold, level=2)
    check(f"sum 250 against threshold {threshold}", ref.open_vector([negative, positive], node), want)

# level 15
check("-32769 at level 15", ref.axis_term(16383, 49152, 15), 1)
check("-1 at level 15", ref.axis_term(49151, 49152, 15), 0)
check("-32768 at level 15", ref.axis_term(0, 32768, 15), 1)
check("+32767 at level 15", ref.axis_term(65535, 32768, 15), 0)
check("-65535 at level 15", ref.axis_term(0, 65535, 15), 1)
member = (16383, 49151, 49152)
for threshold, want in ((1, False), (2, True)):
    node = Record(center=(49152, 49152, 49152), mass=0, threshold=threshold, level=15)
    check(f"level 15 sum 1 against threshold {threshold}", ref.member_opens(member, node), want)

# saturation to 10 bits
check("1023 at level 0", ref.axis_term(1023, 0, 0), 1023)
check("1024 at level 0", ref.axis_term(1024, 0, 0), 1023)
check("-65535 at level 0", ref.axis_term(0, 65535, 0), 1023)
check("2045 at level 1", ref.axis_term(2045, 0, 1), 1022)
check("2048 at level 1", ref.axis_term(2048, 0, 1), 1023)
check("largest sum", ref.distance_sum((65535,) * 3, (0, 0, 0), 0), 3 * 1023 * 1023)
node = Record(center=(0x100, 0x100, 0x100), mass=0, threshold=65535, level=0)
check("saturated member accepts", ref.member_opens((0x100 + 1027, 0x100 + 3, 0x100), node), False)

# record and entry packing
record = Record(center=(0x0102, 0x0304, 0x0506), mass=0x0708, threshold=0x090A,
                first_child=0x0B0C0D, child_count_m1=5, level=9, leaf=False)
check("record packing", f"{ref.pack_record(0x7E8F90, record):032x}", "7e8f4d0b0c0d090a0708050603040102")
check("node line", ref.format_line(ref.pack_node_line(0x7E8F90, record), ref.NODE_LINE_DIGITS),
      "7e8f907e8f4d0b0c0d090a0708050603040102")
check("record round trip", ref.unpack_record(ref.pack_record(0x7E8F90, record)), (0x7E8F, record))
leaf = Record(center=(0, 0, 0), mass=0, threshold=0, level=15, leaf=True)
check("leaf at level 15", f"{ref.pack_record(0x000100, leaf):032x}", "0001f800000000000000000000000000")
entry = ref.pack_entry(0x1234, 0x00F0, ref.KIND_LEAF, 0xABCDEF, (0x1111, 0x2222, 0x3333), 0x4444)
check("entry packing", f"{entry:032x}", "014444333322221111abcdef00f01234")

# two leaves under a root, member 3 invalid but in both leaves
nodes = {
    0x000100: Record(center=(1000, 1000, 1000), mass=10, threshold=65535, first_child=0x000200,
                     child_count_m1=1, level=0),
    0x000200: Record(center=(900, 1000, 1000), mass=3, threshold=2500, level=0, leaf=True),
    0x000201: Record(center=(1100, 1000, 1000), mass=4, threshold=2500, level=0, leaf=True),
}
members = [(910, 1000, 1000), (1090, 1000, 1000), (1000, 1000, 1000), (900, 1000, 1000)]
result = ref.walk(group(members, 0b0111, 0x000100), nodes)
check("small walk entries", [f"{word:032x}" for word in result.entries], [
    "00000303e803e8038400020000060007",
    "01000303e803e8038400020000010007",
    "00000403e803e8044c00020100050007",
    "01000403e803e8044c00020100020007",
    "02000000000000000000000000070007",
])
check("small walk visits", result.visits, 3)

# sibling IDs wrap modulo 2**24
nodes = {
    0x000100: Record(center=(0, 0, 0), mass=1, threshold=65535, first_child=0xFFFFFF,
                     child_count_m1=1, level=0),
    0xFFFFFF: Record(center=(5000, 0, 0), mass=2, threshold=1, level=0, leaf=True),
    0x000000: Record(center=(6000, 0, 0), mass=3, threshold=1, level=0, leaf=True),
}
result = ref.walk(group([(0, 0, 0)], 0b1, 0x000100), nodes)
check("wrapped siblings", [ref.unpack_entry(word)["node"] for word in result.entries[:2]],
      [0xFFFFFF, 0x000000])


# stack capacity: a chain of non-leaf nodes, each with a leaf sibling after it
def chain(levels):
    nodes = {}
    opened = dict(center=(0, 0, 0), mass=1, threshold=1, level=0)
    nodes[0x000001] = Record(first_child=0x000100, child_count_m1=1, **opened)
    for depth in range(1, levels + 1):
        children = 0x000100 * (depth + 1)
        nodes[0x000100 * depth] = Record(first_child=children, child_count_m1=1, **opened)
        nodes[0x000100 * depth + 1] = Record(leaf=True, **opened)
    bottom = 0x000100 * (levels + 1)
    nodes[bottom] = Record(leaf=True, **opened)
    nodes[bottom + 1] = Record(leaf=True, **opened)
    return nodes


result = ref.walk(group([(0, 0, 0)], 0xFFFF, 0x000001), chain(31))
check("31 levels: no overflow", result.overflow, False)
check("31 levels: depth", result.max_depth, 32)
check("31 levels: visits", result.visits, 65)
check("31 levels: entries", len(result.entries), 34)
check("31 levels: children before siblings", [ref.unpack_entry(word)["node"] for word in result.entries[:4]],
      [0x002000, 0x002001, 0x001F01, 0x001E01])
result = ref.walk(group([(0, 0, 0)], 0xFFFF, 0x000001), chain(32))
check("32 levels: overflow", result.overflow, True)
check("32 levels: visits", result.visits, 33)
check("32 levels: error end", [f"{word:032x}" for word in result.entries],
      ["030000000000000000000000ffff0007"])

if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("all checks passed")
