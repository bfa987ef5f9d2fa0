#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

START_PORT = "req_ready"

# registers that the request-ready port may reach, by name; True marks a vector
ALLOWED = {
    "u_req.req_valid": False,
    "u_req.req_data": True,
    "u_req.skid_valid": False,
    "u_req.skid_data": True,
    "u_req.fetch_pulse": False,
    "u_req.group_pulse": False,
}
LISTED = 10
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}


class Unread(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)|(.)', re.S)


# A line end also closes a simple attribute, as several of the kit's files leave out the semicolon, so the
# tokens that begin a line are marked.
def liberty_tokens(text, path):
    tokens = []
    line_starts = set()
    for found in LIBERTY_TOKEN.finditer(text):
        string, punct, word, bad = found.groups()
        if bad is not None:
            line = text.count("\n", 0, found.start()) + 1
            raise Unread(f"{path} line {line}: unparsed character {bad!r}")
        token = string or punct or word
        if token is not None:
            tokens.append(token)
        elif "\n" in found.group(0) and not found.group(0).startswith("\\"):
            line_starts.add(len(tokens))
    return tokens, line_starts


# statements of a group body: ("attribute", name, value), ("complex", name, args), ("group", name, args, body)
def liberty_statements(lexed, index, path, closed):
    tokens, line_starts = lexed
    statements = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        if index + 1 >= len(tokens):
            raise Unread(f"{path} ends inside a group")
        following = tokens[index + 1]
        if name in "(){}:;," or following not in (":", "("):
            raise Unread(f"{path}: unparsed statement at {' '.join(tokens[index:index + 4])!r}")
        if following == ":":
            if index + 2 >= len(tokens) or tokens[index + 2] in "(){}:;,":
                raise Unread(f"{path}: unparsed attribute at {' '.join(tokens[index:index + 4])!r}")
            statements.append(("attribute", name, tokens[index + 2].strip('"')))
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            elif index < len(tokens) and tokens[index] != "}" and index not in line_starts:
                raise Unread(f"{path}: unparsed attribute at {' '.join(tokens[index - 3:index + 1])!r}")
            continue
        arguments = []
        index += 2
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] in "(){}:;":
                raise Unread(f"{path}: unparsed arguments of {name}")
            if tokens[index] != ",":
                arguments.append(tokens[index].strip('"'))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index] == "{":
            body, index = liberty_statements(lexed, index + 1, path, True)
            statements.append(("group", name, arguments, body))
            index += 1
        else:
            statements.append(("complex", name, arguments))
            if index < len(tokens) and tokens[index] == ";":
                index += 1
    if closed and index >= len(tokens):
        raise Unread(f"{path}: a group is not closed")
    return statements, index


def attributes(body):
    return {statement[1]: statement[2] for statement in body if statement[0] == "attribute"}


def groups(body, *names):
    return [statement for statement in body if statement[0] == "group" and statement[1] in names]


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.directions = {}
        self.bus_bits = {}
        self.kind = None


def read_cell(statement, types, source):
    _, _, arguments, body = statement
    cell = Cell(arguments[0], source)
    cell_attributes = attributes(body)
    if cell_attributes.get("is_macro_cell") == "true" or groups(body, "memory"):
        cell.kind = "macro"
    elif "clock_gating_integrated_cell" in cell_attributes:
        cell.kind = "clock gate"
    elif groups(body, *SEQUENTIAL_GROUPS):
        cell.kind = "register"
    for _, group_name, names, pin_body in groups(body, "pin", "bus"):
        pin_attributes = attributes(pin_body)
        direction = pin_attributes.get("direction")
        if direction is None:
            raise Unread(f"{source}: pin {names[0]} of {cell.name} has no direction")
        if pin_attributes.get("clock") == "true" and cell.kind is None:
            cell.kind = "register"
        for name in names:
            cell.directions[name] = direction
        if group_name == "bus":
            bus_type = types.get(pin_attributes.get("bus_type"))
            if bus_type is not None:
                cell.bus_bits[names[0]] = bus_type
            for _, _, bit_names, bit_body in groups(pin_body, "pin"):
                for bit_name in bit_names:
                    cell.directions[bit_name] = attributes(bit_body).get("direction", direction)
    return cell


def read_text(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Unread(f"{path} is not a readable file")
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as file:
            return file.read()
    return Path(path).read_text()


# Each file is cut at its cell headers, and only the cells that the netlist uses are parsed in full.
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [found.start() for found in re.finditer(r"(?m)^[ \t]*cell[ \t]*\(", text)]
        if not starts:
            raise Unread(f"{path} holds no cell")
        header = liberty_tokens(text[:starts[0]], path)
        opening = header[0][:5]
        if len(opening) < 5 or opening[0] != "library" or opening[1] != "(" or opening[3] != ")" or opening[4] != "{":
            raise Unread(f"{path} does not open with a library group")
        statements, _ = liberty_statements(header, 5, path, False)
        types = {}
        for _, _, names, body in groups(statements, "type"):
            values = attributes(body)
            if "bit_from" not in values or "bit_to" not in values:
                raise Unread(f"{path}: type {names[0]} lacks bit_from or bit_to")
            types[names[0]] = (int(values["bit_from"]), int(values["bit_to"]))
        for position, start in enumerate(starts):
            end = starts[position + 1] if position + 1 < len(starts) else len(text)
            name = re.match(r'[ \t]*cell[ \t]*\(\s*"?([^"\s)]+)', text[start:end]).group(1)
            last = position + 1 == len(starts)
            if name not in wanted and not last:
                continue
            lexed = liberty_tokens(text[start:end], path)
            tokens = lexed[0]
            statements, index = liberty_statements(lexed, 0, path, last)
            if not statements or statements[0][:2] != ("group", "cell"):
                raise Unread(f"{path}: unparsed cell {name}")
            if not last and index != len(tokens):
                raise Unread(f"{path}: unparsed text after cell {name}")
            if last and index != len(tokens) - 1:
                raise Unread(f"{path}: unparsed text after the last cell {name}")
            if name in wanted:
                cells[name] = read_cell(statements[0], types, path)
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/
    |\\(\S+)
    |(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    |([A-Za-z_][A-Za-z0-9_$]*)
    |([()\[\]{},;.:=\#])
    |(.)""", re.S | re.X)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Token:
    __slots__ = ("kind", "text", "position")

    def __init__(self, kind, text, position):
        self.kind = kind
        self.text = text
        self.position = position


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = []
        for found in NETLIST_TOKEN.finditer(self.text):
            escaped, number, name, punct, bad = found.groups()
            if bad is not None:
                self.fail(found.start(), f"unparsed character {bad!r}")
            if escaped is not None:
                self.tokens.append(Token("name", escaped, found.start()))
            elif number is not None:
                self.tokens.append(Token("number", number, found.start()))
            elif name is not None:
                self.tokens.append(Token("keyword" if name in KEYWORDS else "name", name, found.start()))
            elif punct is not None:
                self.tokens.append(Token(punct, punct, found.start()))
        self.index = 0
        self.modules = {}
        while self.index < len(self.tokens):
            module = self.module()
            self.modules[module.name] = module

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise Unread(f"{self.path} line {line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail(len(self.text), "the file ends inside a module")
        return self.tokens[self.index]

    def take(self, kind=None, text=None):
        token = self.peek()
        if (kind is not None and token.kind != kind) or (text is not None and token.text != text):
            self.fail(token.position, f"unparsed: expected {text or kind}, found {token.text!r}")
        self.index += 1
        return token

    def module(self):
        self.take("keyword", "module")
        module = Module(self.take("name").text)
        if self.peek().kind == "(":
            self.take("(")
            while self.peek().kind != ")":
                token = self.take("name")
                module.ports[token.text] = None
                if self.peek().kind == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token.text == "endmodule":
                self.index += 1
                break
            if token.text in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token.text == "assign":
                self.index += 1
                left = self.expression(module)
                self.take("=")
                module.assigns.append((left, self.expression(module), token.position))
                self.take(";")
            elif token.kind == "name":
                self.instance(module)
            else:
                self.fail(token.position, f"unparsed statement at {token.text!r}")
        for port, direction in module.ports.items():
            if direction is None:
                self.fail(self.tokens[self.index - 1].position, f"port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take("keyword").text
        declared = None
        if self.peek().kind == "[":
            self.take("[")
            msb = int(self.take("number").text)
            self.take(":")
            lsb = int(self.take("number").text)
            self.take("]")
            declared = (msb, lsb)
        while True:
            token = self.take("name")
            if kind != "wire":
                if token.text not in module.ports:
                    self.fail(token.position, f"{kind} {token.text} is not in the port list")
                module.ports[token.text] = kind
            if declared is not None:
                module.ranges[token.text] = declared
            if self.peek().kind != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take("name")
        if self.peek().kind == "#":
            self.fail(self.peek().position, "parameters on an instance are not read")
        name = self.take("name").text
        if name in module.instances:
            self.fail(cell.position, f"instance {name} is declared twice")
        connections = {}
        self.take("(")
        while self.peek().kind != ")":
            if self.peek().kind != ".":
                self.fail(self.peek().position, f"connection by position on {name} is not read")
            self.take(".")
            pin = self.take("name").text
            self.take("(")
            connections[pin] = [] if self.peek().kind == ")" else self.expression(module)
            self.take(")")
            if self.peek().kind == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell.text, connections, cell.position)

    # the bits of an expression, most significant first; a constant bit is None
    def expression(self, module):
        token = self.peek()
        if token.kind == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek().kind == "number" and self.tokens[self.index + 1].kind == "{":
                    self.fail(self.peek().position, "replication is not read")
                bits.extend(self.expression(module))
                if self.peek().kind != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token.kind == "number":
            self.index += 1
            width = re.match(r"(\d+)'", token.text)
            return [None] * (int(width.group(1)) if width else 32)
        name = self.take("name").text
        declared = module.ranges.get(name)
        if self.peek().kind == "[":
            self.take("[")
            msb = int(self.take("number").text)
            lsb = msb
            if self.peek().kind == ":":
                self.take(":")
                lsb = int(self.take("number").text)
            self.take("]")
            if declared is None:
                self.fail(token.position, f"bit select of {name}, which is not a declared vector")
        elif declared is not None:
            msb, lsb = declared
        else:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]


def net_name(net):
    name, bit = net
    return name if bit is None else f"{name}[{bit}]"


# register name of an endpoint: the instance name before the $ of its cell mapping, else an output net's name
def register_of(instance, output_nets):
    candidates = [instance.split("$")[0]]
    candidates += [net_name(net) for net in output_nets]
    for candidate in candidates:
        if allowed(candidate):
            return candidate
    return candidates[0]


def allowed(register):
    found = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", register)
    base, bit = found.group(1), found.group(2)
    return base in ALLOWED and ALLOWED[base] == (bit is not None)


def register_group(register):
    found = re.fullmatch(r"(.*?)\[(\d+)\]", register)
    return (found.group(1), int(found.group(2))) if found else (register, None)


def pending_reason(key):
    path = os.environ.get("PENDING_LIST", "signoff/pending")
    if not os.path.exists(path):
        return ""
    for row in Path(path).read_text().splitlines():
        row = row.strip()
        if not row or row.startswith("#"):
            continue
        pattern, _, reason = row.partition(" ")
        if ":" not in pattern and fnmatch.fnmatchcase(key, pattern):
            return reason.strip() or "(no reason given)"
    return ""


# def

def def_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_section(text, section, path):
    found = re.search(rf"(?m)^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.S)
    if not found:
        raise Unread(f"{path} has no {section} section")
    records = [record.strip() for record in found.group(2).split(";") if record.strip()]
    if len(records) != int(found.group(1)):
        raise Unread(f"{path}: {section} declares {found.group(1)} records and holds {len(records)}")
    return records


PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*[NSEWF]+")


def read_def(path):
    text = read_text(path)
    units = re.search(r"(?m)^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise Unread(f"{path} has no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    places = {}
    for section in ("PINS", "COMPONENTS"):
        for record in def_section(text, section, path):
            found = re.match(r"-\s+(\S+)", record)
            if not found:
                raise Unread(f"{path}: unparsed {section} record {record[:60]!r}")
            placed = PLACEMENT.search(record)
            if placed:
                places[(section, def_unescape(found.group(1)))] = (int(placed.group(1)) / scale,
                                                                  int(placed.group(2)) / scale)
    return places


# the walk

def walk(netlist_path, liberty_paths, top, def_path):
    netlist = Netlist(netlist_path)
    if top is None:
        if len(netlist.modules) != 1:
            raise Unread(f"{netlist_path} holds {len(netlist.modules)} modules; name the top")
        top = next(iter(netlist.modules))
    if top not in netlist.modules:
        raise Unread(f"{netlist_path} has no module {top}")
    module = netlist.modules[top]
    if module.ports.get(START_PORT) != "input" or START_PORT in module.ranges:
        raise Unread(f"{top} has no scalar input port {START_PORT}")

    wanted = {cell for cell, _, _ in module.instances.values()}
    cells = read_liberty(liberty_paths, wanted)
    hierarchical = sorted(wanted & set(netlist.modules))
    if hierarchical:
        raise Unread(f"{top} is not flat: it holds instances of {', '.join(hierarchical)}")

    # loads and outputs of every instance, by direction from Liberty
    loads = defaultdict(list)
    outputs = defaultdict(list)
    unconnected = defaultdict(int)
    for instance, (cell_name, connections, position) in module.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            if any(connections.values()):
                netlist.fail(position, f"cell {cell_name} of {instance} is in no Liberty file given")
            unconnected[cell_name] += 1
            continue
        for pin, bits in connections.items():
            direction = cell.directions.get(pin)
            if direction is None:
                netlist.fail(position, f"{cell_name} has no pin {pin} in {cell.source}")
            bus = cell.bus_bits.get(pin)
            if bus is not None and len(bits) != abs(bus[0] - bus[1]) + 1:
                netlist.fail(position, f"{instance} connects {len(bits)} bits to the {abs(bus[0] - bus[1]) + 1}-bit bus {pin}")
            for offset, net in enumerate(bits):
                if net is None:
                    continue
                label = pin
                if bus is not None:
                    label = f"{pin}[{bus[0] - offset if bus[0] >= bus[1] else bus[0] + offset}]"
                elif len(bits) > 1:
                    label = f"{pin}[{len(bits) - 1 - offset}]"
                if direction in ("input", "inout"):
                    loads[net].append((instance, label))
                if direction in ("output", "inout"):
                    outputs[instance].append(net)
    assigned = defaultdict(list)
    for left, right, position in module.assigns:
        if len(left) != len(right) or None in left:
            netlist.fail(position, "an assignment of unequal widths or to a constant is not read")
        for target, source in zip(left, right):
            if source is not None:
                assigned[source].append(target)

    output_bits = set()
    for port, direction in module.ports.items():
        if direction in ("output", "inout"):
            declared = module.ranges.get(port)
            if declared is None:
                output_bits.add((port, None))
            else:
                step = -1 if declared[0] >= declared[1] else 1
                output_bits.update((port, bit) for bit in range(declared[0], declared[1] + step, step))

    start = (START_PORT, None)
    queue = [start]
    seen = {start}
    endpoints = {}
    through = set()
    for net in queue:
        following = list(assigned[net])
        if net in output_bits:
            endpoints[("output port", net_name(net))] = ("output port", net_name(net), [])
        for instance, pin in loads[net]:
            cell = cells[module.instances[instance][0]]
            if cell.kind is not None:
                endpoints[(instance, pin)] = (cell.kind, instance, outputs[instance])
            else:
                through.add(instance)
                following.extend(outputs[instance])
        for target in following:
            if target not in seen:
                seen.add(target)
                queue.append(target)

    places = read_def(def_path) if def_path else None
    return top, endpoints, len(through), len(seen), unconnected, places


def report(args):
    top, endpoints, through, nets, unconnected, places = walk(args.netlist, args.liberty, args.top, args.def_file)
    print(f"netlist {args.netlist}, top {top}; {len(args.liberty)} Liberty files")
    if unconnected:
        print("cells without Liberty and without connections, left out: "
              + ", ".join(f"{count} {name}" for name, count in sorted(unconnected.items())))

    rows = []
    for (instance, pin), (kind, name, output_nets) in sorted(endpoints.items()):
        register = name if kind == "output port" else register_of(instance, output_nets)
        rows.append((register, kind, instance, pin, allowed(register) and kind == "register"))
    kinds = defaultdict(int)
    for row in rows:
        kinds[row[1]] += 1
    print(f"cone of {START_PORT}: {len(rows)} endpoints ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + f"), {through} cells and {nets} nets on the way")

    by_register = defaultdict(list)
    for register, kind, instance, pin, good in rows:
        by_register[register_group(register)[0]].append((register_group(register)[1], pin, good, kind))
    for base in sorted(by_register):
        entries = by_register[base]
        bits = sorted({bit for bit, _, _, _ in entries if bit is not None})
        shown = ""
        if len(bits) == 1:
            shown = f", bit {bits[0]}"
        elif bits:
            shown = f", bits {bits[0]} to {bits[-1]}" + ("" if len(bits) == bits[-1] - bits[0] + 1 else " with gaps")
        pins = ", ".join(sorted({pin.split("[")[0] for _, pin, _, _ in entries}))
        verdict = "allowed" if all(good for _, _, good, _ in entries) else "not allowed"
        print(f"    {len(entries):4d}  {base} ({entries[0][3]}{shown}; pins {pins}) {verdict}")

    farthest = ""
    if places is not None:
        origin = places.get(("PINS", START_PORT))
        if origin is None:
            raise Unread(f"{args.def_file} does not place the pin {START_PORT}")
        distances = []
        for register, kind, instance, pin, good in rows:
            section = "PINS" if kind == "output port" else "COMPONENTS"
            place = places.get((section, instance if section == "COMPONENTS" else register))
            if place is None:
                raise Unread(f"{args.def_file} does not place {instance}")
            distance = abs(place[0] - origin[0]) + abs(place[1] - origin[1])
            distances.append((distance, instance, pin, good))
        distances.sort(reverse=True)
        print(f"placed distance from the {START_PORT} pin at ({origin[0]:.3f}, {origin[1]:.3f}) um, "
              "to each endpoint's placement origin, Manhattan:")
        for distance, instance, pin, good in distances:
            print(f"    {distance:9.3f} um  {instance}/{pin}{'' if good else ' (not allowed)'}")
        if distances:
            farthest = f"; farthest {distances[0][0]:.3f} um at {distances[0][1]}/{distances[0][2]}"

    disallowed = [f"output port {pin}" if kind == "output port" else f"{instance}/{pin}"
                  for register, kind, instance, pin, good in rows if not good]
    figure = f"{len(rows)} endpoints of {START_PORT}, {len(rows) - len(disallowed)} allowed, {len(disallowed)} not"
    if disallowed:
        figure += ": " + ", ".join(disallowed[:LISTED]) + (", ..." if len(disallowed) > LISTED else "")
    figure += farthest
    return len(rows) > 0 and not disallowed, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--key", default="top_request_cone")
    args = parser.parse_args()
    try:
        passed, figure = report(args)
    except Unread as error:
        print(f"FAIL {args.key} cannot be judged: {error}")
        print(f"request cone: FAIL ({args.key})")
        return 1
    reason = pending_reason(args.key)
    if passed:
        print(f"PASS {args.key} {figure}" + (" (its pending row can be removed)" if reason else ""))
        print("request cone: PASS")
        return 0
    if reason:
        print(f"OPEN {args.key} {figure} (pending: {reason})")
        print(f"request cone: OPEN ({args.key})")
        return 0
    print(f"FAIL {args.key} {figure}")
    print(f"request cone: FAIL ({args.key})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
