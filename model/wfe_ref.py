from dataclasses import dataclass, field

ID_MASK = 0xFFFFFF
MEMBERS = 16
MEMBER_MASK = (1 << MEMBERS) - 1
STACK_ENTRIES = 32
SATURATION = 1023

KIND_NODE = 0
KIND_LEAF = 1
KIND_END = 2
KIND_ERROR = 3

NODE_LINE_DIGITS = 38
GROUP_LINE_DIGITS = 206
ENTRY_LINE_DIGITS = 32


def _field(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
    return value


@dataclass(frozen=True)
class Record:
    center: tuple
    mass: int
    threshold: int
    first_child: int = 0
    child_count_m1: int = 0
    level: int = 0
    leaf: bool = False


@dataclass(frozen=True)
class Group:
    group_id: int
    root: int
    valid_mask: int
    members: tuple


@dataclass
class Walk:
    entries: list = field(default_factory=list)
    visits: int = 0
    max_depth: int = 0
    overflow: bool = False
    trace: list = field(default_factory=list)


# packing

def pack_position(position):
    x, y, z = position
    return _field(x, 16, "x") | _field(y, 16, "y") << 16 | _field(z, 16, "z") << 32


def unpack_position(word):
    return (word & 0xFFFF, word >> 16 & 0xFFFF, word >> 32 & 0xFFFF)


def pack_record(node_id, record):
    _field(node_id, 24, "node id")
    word = pack_position(record.center)
    word |= _field(record.mass, 16, "mass") << 48
    word |= _field(record.threshold, 16, "threshold") << 64
    word |= _field(record.first_child, 24, "first_child") << 80
    word |= _field(record.child_count_m1, 3, "child_count_m1") << 104
    word |= _field(record.level, 4, "level") << 107
    word |= int(bool(record.leaf)) << 111
    word |= (node_id >> 8) << 112
    return word


def unpack_record(word):
    """Return (tag, Record) from a 128-bit node record."""
    record = Record(
        center=unpack_position(word & (1 << 48) - 1),
        mass=word >> 48 & 0xFFFF,
        threshold=word >> 64 & 0xFFFF,
        first_child=word >> 80 & ID_MASK,
        child_count_m1=word >> 104 & 7,
        level=word >> 107 & 15,
        leaf=bool(word >> 111 & 1),
    )
    return word >> 112 & 0xFFFF, record


def pack_node_line(node_id, record):
    return node_id << 128 | pack_record(node_id, record)


def pack_members(members):
    if len(members) != MEMBERS:
        raise ValueError(f"a group has {MEMBERS} member positions, not {len(members)}")
    word = 0
    for index, position in enumerate(members):
        word |= pack_position(position) << (48 * index)
    return word


def pack_group(group):
    word = pack_members(group.members)
    word |= _field(group.valid_mask, 16, "valid_mask") << 768
    word |= _field(group.root, 24, "root") << 784
    word |= _field(group.group_id, 16, "group_id") << 808
    return word


def unpack_group(word):
    members = tuple(unpack_position(word >> (48 * m) & (1 << 48) - 1) for m in range(MEMBERS))
    return Group(
        group_id=word >> 808 & 0xFFFF,
        root=word >> 784 & ID_MASK,
        valid_mask=word >> 768 & 0xFFFF,
        members=members,
    )


def pack_entry(group_id, mask, kind, node=0, center=(0, 0, 0), mass=0):
    word = _field(group_id, 16, "group_id")
    word |= _field(mask, 16, "mask") << 16
    word |= _field(node, 24, "node") << 32
    word |= pack_position(center) << 56
    word |= _field(mass, 16, "mass") << 104
    word |= _field(kind, 2, "kind") << 120
    return word


def unpack_entry(word):
    return {
        "group_id": word & 0xFFFF,
        "mask": word >> 16 & 0xFFFF,
        "node": word >> 32 & ID_MASK,
        "center": unpack_position(word >> 56 & (1 << 48) - 1),
        "mass": word >> 104 & 0xFFFF,
        "kind": word >> 120 & 3,
        "spare": word >> 122,
    }


# opening test

def axis_term(member, center, level):
    difference = member - center
    magnitude = abs(difference)
    shifted = magnitude >> level
    return min(shifted, SATURATION)


def distance_sum(member, center, level):
    return sum(axis_term(p, c, level) ** 2 for p, c in zip(member, center))


def member_opens(member, record):
    return distance_sum(member, record.center, record.level) < record.threshold


def open_vector(members, record):
    vector = 0
    for index, member in enumerate(members):
        if member_opens(member, record):
            vector |= 1 << index
    return vector


# walk

def walk(group, nodes):
    """Walk one group over nodes (a dict of ID to Record) and return its Walk."""
    result = Walk()
    stack = [(group.valid_mask, group.root, 0)]
    result.max_depth = 1

    while stack:
        parent_mask, node_id, remaining = stack[-1]
        if node_id not in nodes:
            raise KeyError(f"group {group.group_id:#06x} reaches missing node {node_id:#08x}")
        record = nodes[node_id]
        result.visits += 1
        result.trace.append((node_id, remaining))

        test = open_vector(group.members, record)
        opened = parent_mask & test
        accepted = parent_mask & ~test & MEMBER_MASK

        # advance before any push
        if remaining == 0:
            stack.pop()
        else:
            stack[-1] = (parent_mask, (node_id + 1) & ID_MASK, remaining - 1)

        if accepted:
            result.entries.append(pack_entry(group.group_id, accepted, KIND_NODE,
                                             node_id, record.center, record.mass))
        if opened and record.leaf:
            result.entries.append(pack_entry(group.group_id, opened, KIND_LEAF,
                                             node_id, record.center, record.mass))
        elif opened:
            if len(stack) == STACK_ENTRIES:
                result.overflow = True
                result.entries.append(pack_entry(group.group_id, group.valid_mask, KIND_ERROR))
                return result
            stack.append((opened, record.first_child, record.child_count_m1))
            result.max_depth = max(result.max_depth, len(stack))

    result.entries.append(pack_entry(group.group_id, group.valid_mask, KIND_END))
    return result


# case files

def format_line(value, digits):
    if value >> (4 * digits):
        raise ValueError(f"value does not fit {digits} hex digits")
    return f"{value:0{digits}x}"


def read_hex(path):
    """Read a case file as $readmemh does: whitespace-separated words, // comments skipped."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0]
            words.extend(int(word, 16) for word in line.split())
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: count word does not match the number of lines")
    return words[1:]


def load_case(folder):
    nodes = {}
    for word in read_hex(f"{folder}/nodes.hex"):
        node_id = word >> 128
        tag, record = unpack_record(word & (1 << 128) - 1)
        if tag != node_id >> 8:
            raise ValueError(f"{folder}: node {node_id:#08x} carries tag {tag:#06x}")
        nodes[node_id] = record
    groups = [unpack_group(word) for word in read_hex(f"{folder}/groups.hex")]
    expected = read_hex(f"{folder}/expected.hex")
    return nodes, groups, expected


def describe_entry(word):
    entry = unpack_entry(word)
    kind = ("node", "leaf", "end", "error")[entry["kind"]]
    x, y, z = entry["center"]
    return (f"group {entry['group_id']:04x} {kind:5} mask {entry['mask']:04x} "
            f"node {entry['node']:06x} center {x:04x} {y:04x} {z:04x} mass {entry['mass']:04x}")


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 2:
        sys.exit("usage: wfe_ref.py CASE_FOLDER (prints the expected entries, decoded)")
    for word in load_case(sys.argv[1])[2]:
        print(describe_entry(word))
