#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = {"wfe_top": "rtl/top/wfe_top.sv", "wfe_lane": "rtl/lane/wfe_lane.sv"}
CORNERS = ("slow", "typical", "fast")
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}


class Unread(Exception):
    pass


def strip_comments(text, line_comment):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(line_comment + r"[^\n]*", " ", text)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Unread("unbalanced parentheses")


def range_of(text):
    found = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
    if not found:
        raise Unread(f"width {text} is not a plain number range")
    return int(found.group(1)), int(found.group(2))


# ANSI port list of the RTL module
def rtl_ports(path, module):
    text = strip_comments(Path(path).read_text(), "//")
    head = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not head:
        raise Unread(f"no module {module}")
    rest = text[head.end():]
    rest = re.sub(r"^\s*import\s+[^;]*;", "", rest)
    if rest.lstrip().startswith("#"):
        open_at = rest.index("(")
        rest = rest[matching_paren(rest, open_at) + 1:]
    open_at = rest.index("(")
    body = rest[open_at + 1:matching_paren(rest, open_at)]
    ports = {}
    direction = None
    for item in body.split(","):
        words = item.split()
        if not words:
            continue
        if words[0] in DIRECTIONS:
            direction = DIRECTIONS[words[0]]
            words = words[1:]
        if direction is None:
            raise Unread(f"port {item.strip()} has no direction")
        words = [word for word in words if word not in ("wire", "logic", "reg", "signed", "unsigned")]
        declaration = " ".join(words)
        found = re.fullmatch(r"(\[[^\]]*\])?\s*([A-Za-z_]\w*)", declaration)
        if not found:
            raise Unread(f"port declaration {item.strip()} not understood")
        msb, lsb = range_of(found.group(1).replace(" ", "")) if found.group(1) else (None, None)
        for bit in bits(found.group(2), msb, lsb):
            ports[bit] = direction
    return ports


# module header and port declarations of a flat netlist
def netlist_ports(path, module):
    text = strip_comments(Path(path).read_text(), "//")
    head = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(", text)
    if not head:
        raise Unread(f"no module {module}")
    close_at = matching_paren(text, head.end() - 1)
    names = [name.strip().lstrip("\\") for name in text[head.end():close_at].split(",") if name.strip()]
    end = text.find("endmodule", close_at)
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text[close_at:end], re.M):
        msb, lsb = range_of(found.group(2).replace(" ", "")) if found.group(2) else (None, None)
        for name in found.group(3).split(","):
            for bit in bits(name.strip().lstrip("\\"), msb, lsb):
                ports[bit] = DIRECTIONS[found.group(1)]
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    undeclared = [name for name in names if name not in declared]
    if undeclared:
        raise Unread(f"ports without a declaration: {', '.join(undeclared[:5])}")
    return ports


# pins of one macro, with their layers and the outline's edge that each touches
def lef_pins(path, module):
    text = strip_comments(Path(path).read_text(), "#")
    macro = re.search(r"^\s*MACRO\s+" + re.escape(module) + r"\s*$(.*?)^\s*END\s+" + re.escape(module) + r"\s*$",
                      text, re.M | re.S)
    if not macro:
        raise Unread(f"no MACRO {module}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unread("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = found.group(1), found.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", block)
        use = re.search(r"USE\s+(\w+)\s*;", block)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", block))
        rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", block)]
        if not direction or not rects:
            raise Unread(f"pin {name} has no direction or no shape")
        pins[name] = {
            "direction": DIRECTIONS.get(direction.group(1).lower(), direction.group(1).lower()),
            "use": use.group(1).upper() if use else "SIGNAL",
            "layers": layers,
            "edge": edge_of(rects, width, height),
            "rects": rects,
        }
    return pins, width, height


def edge_of(rects, width, height):
    edges = set()
    for x1, y1, x2, y2 in rects:
        if min(x1, x2) <= 0.001:
            edges.add("west")
        if max(x1, x2) >= width - 0.001:
            edges.add("east")
        if min(y1, y2) <= 0.001:
            edges.add("south")
        if max(y1, y2) >= height - 0.001:
            edges.add("north")
    return "/".join(sorted(edges)) if edges else "inside"


# Liberty groups as (kind, argument, attributes, children)
def liberty_groups(text):
    text = strip_comments(text, r"(?<!:)//")
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    root = ("root", "", {}, [])
    stack = [root]
    for found in token.finditer(text):
        if found.group(1):
            group = (found.group(1), found.group(2).strip(), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif found.group(0) == "}":
            if len(stack) == 1:
                raise Unread("unbalanced braces")
            stack.pop()
        else:
            stack[-1][2][found.group(3)] = found.group(4).strip()
    if len(stack) != 1:
        raise Unread("unbalanced braces")
    return root


def liberty_pins(path, module):
    root = liberty_groups(Path(path).read_text())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unread("not one library group")
    library = libraries[0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == module]
    if len(cells) != 1:
        raise Unread(f"no cell {module}")
    pins = {}
    supplies = []
    for kind, name, attributes, children in cells[0][3]:
        if kind == "pg_pin":
            supplies.append(name)
        elif kind == "pin":
            pins[name] = liberty_direction(name, attributes)
        elif kind == "bus":
            members = [child for child in children if child[0] == "pin"]
            if members:
                for child in members:
                    pins[child[1]] = liberty_direction(child[1], child[2], attributes)
            else:
                bus_type = types.get(attributes.get("bus_type", ""))
                if not bus_type:
                    raise Unread(f"bus {name} has neither member pins nor a known bus_type")
                direction = liberty_direction(name, attributes)
                for bit in bits(name, int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                    pins[bit] = direction
    return pins, supplies


def liberty_direction(name, attributes, bus=None):
    direction = attributes.get("direction") or (bus or {}).get("direction")
    if direction not in DIRECTIONS:
        raise Unread(f"pin {name} has no direction")
    return DIRECTIONS[direction]


def counts(ports):
    tally = Counter(ports.values())
    return ", ".join(f"{tally[kind]} {kind}" for kind in ("in", "out", "inout") if tally[kind])


def listed(names, limit=6):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def compare(reference, ports):
    problems = []
    missing = reference.keys() - ports.keys()
    extra = ports.keys() - reference.keys()
    turned = [name for name in reference.keys() & ports.keys() if reference[name] != ports[name]]
    if missing:
        problems.append(f"missing {len(missing)}: {listed(missing)}")
    if extra:
        problems.append(f"not in the RTL {len(extra)}: {listed(extra)}")
    if turned:
        problems.append(f"direction differs {len(turned)}: {listed(turned)}")
    return problems


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


# where the signal pins lie, by edge and port group, with their span along the edge
def side_lines(module, pins, width, height):
    lines = []
    by_edge = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL":
            by_edge[pin["edge"]].append(name)
    for edge in ("north", "east", "south", "west", "inside"):
        names = by_edge.pop(edge, [])
        if not names and edge == "inside":
            continue
        layers = Counter(layer for name in names for layer in pins[name]["layers"])
        groups = defaultdict(list)
        for name in names:
            groups[group_of(name)].append(name)
        along = width if edge in ("north", "south") else height
        parts = []
        for group in sorted(groups, key=lambda group: min(position(pins[name], edge) for name in groups[group])):
            spots = [position(pins[name], edge) for name in groups[group]]
            parts.append(f"{group} {len(groups[group])} ({min(spots):.1f}-{max(spots):.1f})")
        layer_text = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        lines.append(f"  {module} {edge} edge ({along:.3f} um): {len(names)} pins"
                     + (f" on {layer_text}" if layer_text else "") + (": " + "; ".join(parts) if parts else ""))
    for edge, names in sorted(by_edge.items()):
        lines.append(f"  {module} pins on more than one edge ({edge}): {listed(names)}")
    for name, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL":
            lines.append(f"  {module} supply {name} ({pin['use'].lower()}): {len(pin['rects'])} shapes on "
                         + ", ".join(sorted(pin["layers"])))
    return lines


def position(pin, edge):
    x1, y1, x2, y2 = pin["rects"][0]
    return (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a hand-off folder's views with the RTL's ports.")
    parser.add_argument("folder", help="hand-off folder of one revision (lef/, lib/, netlist/)")
    parser.add_argument("--replace", action="append", default=[], metavar="VIEW=FILE",
                        help="read FILE in place of the folder's VIEW (a path below the folder, such as lef/wfe_top.lef)")
    parser.add_argument("--sides", action="store_true", help="also print where each LEF's pins lie")
    options = parser.parse_args()

    folder = Path(options.folder)
    replaced = {}
    for entry in options.replace:
        view, _, path = entry.partition("=")
        if not path:
            parser.error(f"--replace {entry}: want VIEW=FILE")
        replaced[view] = Path(path)

    def view_file(view):
        return replaced.get(view, folder / view)

    readings = []
    status = 0
    for module, rtl in LEVELS.items():
        try:
            reference = rtl_ports(rtl, module)
        except (OSError, ValueError, Unread) as error:
            print(f"FAIL {module} rtl {rtl}: not read ({error})")
            status = 1
            continue
        print(f"     {module} rtl {rtl}: {len(reference)} ports ({counts(reference)})")

        views = [("lef", f"lef/{module}.lef")]
        views += [(f"lib {corner}", f"lib/{module}_{corner}.lib") for corner in CORNERS]
        views += [("netlist", f"netlist/{module}.v")]
        for label, view in views:
            path = view_file(view)
            try:
                extra = ""
                if label == "lef":
                    pins, width, height = lef_pins(path, module)
                    ports = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
                    supplies = sorted(name for name, pin in pins.items() if pin["use"] != "SIGNAL")
                    extra = f", supply {' '.join(supplies) or 'none'}"
                    if options.sides:
                        readings += side_lines(module, pins, width, height)
                elif label.startswith("lib"):
                    ports, supplies = liberty_pins(path, module)
                    extra = f", supply {' '.join(sorted(supplies)) or 'none'}"
                else:
                    ports = netlist_ports(path, module)
            except (OSError, ValueError, KeyError, Unread) as error:
                print(f"FAIL {module} {label} {path}: not read ({error})")
                status = 1
                continue
            problems = compare(reference, ports)
            verdict = "FAIL" if problems else "PASS"
            status |= bool(problems)
            text = f"{verdict} {module} {label} {path}: {len(ports)} pins ({counts(ports)}{extra})"
            print(text + ("; " + "; ".join(problems) if problems else ", as the RTL"))

    for line in readings:
        print(line)
    print(f"port reading of {folder}: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
