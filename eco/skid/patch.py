#!/usr/bin/env python3
"""Apply a netlist patch (eco/skid/request_skid.eco) to a flat gate-level Verilog netlist.

The same patch serves two netlists of a release:
  * the synthesized netlist: --netlist-out writes it patched;
  * the routed database's netlist (written from the database): --tcl-out writes the same edits as OpenROAD
    database commands with that netlist's names, for the ECO's first stage to run on the database.
--report writes what changed. Any line of the patch or the netlist that cannot be read, a reference that does
not match exactly one pin, or an unknown cell stops the run with an error.
"""
import argparse
import gzip
import re
import sys
from collections import OrderedDict, defaultdict


class PatchError(Exception):
    pass


# ---------------------------------------------------------------------------------------------------------------
# Liberty: which pins of each cell are outputs, and which cells are sequential

def read_liberty(paths):
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                next_open = text.find('{', position)
                next_close = text.find('}', position)
                if next_close < 0:
                    raise PatchError(f'{path}: cell {name} is not closed')
                if 0 <= next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            pins = set()
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^{}]*)', body):
                if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                    pins.add(pin.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                if re.search(r'direction\s*:\s*"?output', bus.group(2)):
                    pins.add(bus.group(1))
            outputs[name] = pins
            if re.search(r'\b(ff|latch)\s*\(', body):
                sequential.add(name)
    return outputs, sequential


# ---------------------------------------------------------------------------------------------------------------
# netlist

IDENT = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*')


def plain(token):
    """A net or instance name as the database has it: escapes removed, bit selects kept."""
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].strip()
    return token


def verilog_name(name):
    if IDENT.fullmatch(name):
        return name
    return '\\' + name + ' '


class Instance:
    def __init__(self, cell, name, conns, span):
        self.cell = cell
        self.name = name
        self.conns = conns          # OrderedDict pin -> net name (plain) or None for a constant/expression
        self.raw = {}               # pin -> original text of a connection that is not a plain net
        self.span = span
        self.new = False
        self.changed = False


class Netlist:
    STATEMENT = re.compile(r'\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*)\)\s*$', re.S)
    CONN = re.compile(r'\.\s*(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)

    def __init__(self, path, outputs):
        self.path = path
        self.outputs = outputs
        with open(path) as handle:
            self.text = handle.read()
        self.vectors = {}
        self.instances = OrderedDict()
        self.ports = {}
        self.removed_spans = {}
        self.parse()

    def parse(self):
        module = re.search(r'\bmodule\s+(\S+?)\s*\(', self.text)
        if not module or self.text.count('endmodule') != 1:
            raise PatchError(f'{self.path}: expected one module')
        self.body_start = self.text.index(';', module.end()) + 1
        self.body_end = self.text.rindex('endmodule')
        position = self.body_start
        body = self.text
        while position < self.body_end:
            end = body.find(';', position)
            if end < 0 or end > self.body_end:
                rest = body[position:self.body_end].strip()
                if rest:
                    raise PatchError(f'{self.path}: unparsed text before endmodule: {rest[:80]}')
                break
            statement = body[position:end]
            stripped = re.sub(r'//[^\n]*', '', statement).strip()
            span = (position, end + 1)
            position = end + 1
            if not stripped:
                continue
            keyword = stripped.split(None, 1)[0]
            if keyword in ('input', 'output', 'inout', 'wire'):
                declaration = re.fullmatch(r'(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)', stripped, re.S)
                if not declaration:
                    raise PatchError(f'{self.path}: unparsed declaration: {stripped[:80]}')
                names = [plain(name) for name in re.findall(r'\\\S+\s|[^\s,]+', declaration.group(5)) if name.strip(', ')]
                for name in names:
                    if declaration.group(2):
                        self.vectors[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if keyword != 'wire':
                        self.ports[name] = keyword
                continue
            if keyword == 'assign':
                raise PatchError(f'{self.path}: assign statements are not handled: {stripped[:80]}')
            match = self.STATEMENT.fullmatch(stripped)
            if not match:
                raise PatchError(f'{self.path}: unparsed statement: {stripped[:80]}')
            cell, name, inner = match.groups()
            conns = OrderedDict()
            raw = {}
            inner = inner.strip()
            for conn in self.CONN.finditer(inner):
                pin, expression = conn.group(1), conn.group(2).strip()
                if expression == '':
                    conns[pin] = None
                elif re.fullmatch(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?', expression):
                    conns[pin] = plain(expression)
                else:
                    conns[pin] = None
                    raw[pin] = expression
            if inner and not conns:
                raise PatchError(f'{self.path}: unparsed connections of {name}')
            instance = Instance(plain(cell), plain(name), conns, span)
            instance.raw = raw
            if instance.name in self.instances:
                raise PatchError(f'{self.path}: instance {instance.name} appears twice')
            self.instances[instance.name] = instance
        self.index()

    def index(self):
        self.net_pins = defaultdict(list)
        for instance in self.instances.values():
            for pin, net in instance.conns.items():
                if net is not None:
                    self.net_pins[net].append((instance.name, pin))

    def is_output(self, instance, pin):
        if instance.cell not in self.outputs:
            raise PatchError(f'{self.path}: no Liberty for cell {instance.cell} of {instance.name}')
        return pin in self.outputs[instance.cell]

    def loads(self, net):
        return [(name, pin) for name, pin in self.net_pins.get(net, [])
                if not self.is_output(self.instances[name], pin)]

    def drivers(self, net):
        return [(name, pin) for name, pin in self.net_pins.get(net, [])
                if self.is_output(self.instances[name], pin)]

    def find(self, pattern):
        if pattern.endswith('*'):
            stem = pattern[:-1]
            found = [name for name in self.instances if name.startswith(stem)]
        else:
            found = [pattern] if pattern in self.instances else []
        if len(found) != 1:
            raise PatchError(f'{self.path}: {pattern} matches {len(found)} instances, expected one'
                             + (f' ({", ".join(found[:4])})' if found else ''))
        return self.instances[found[0]]

    def connect(self, instance, pin, net):
        old = instance.conns.get(pin)
        if old is not None:
            self.net_pins[old].remove((instance.name, pin))
        instance.conns[pin] = net
        instance.raw.pop(pin, None)
        if net is not None:
            self.net_pins[net].append((instance.name, pin))
        instance.changed = True
        return old

    # Verilog text of a net name as this netlist writes it
    def net_text(self, net):
        bit = re.fullmatch(r'(.+)\[(\d+)\]', net)
        if bit and bit.group(1) in self.vectors:
            return verilog_name(bit.group(1)).rstrip() + f'[{bit.group(2)}]'
        return verilog_name(net)

    def instance_text(self, instance):
        lines = [f'  {instance.cell} {verilog_name(instance.name)} (']
        items = []
        for pin, net in instance.conns.items():
            if net is None:
                items.append(f'    .{pin}({instance.raw.get(pin, "")})')
            else:
                items.append(f'    .{pin}({self.net_text(net)})')
        lines.append(',\n'.join(items))
        lines.append('  );')
        return '\n'.join(lines)


# ---------------------------------------------------------------------------------------------------------------
# the patch

def expand(path):
    """The patch's lines with for-blocks unrolled, as (line number, text)."""
    lines = []
    with open(path) as handle:
        raw = handle.read().split('\n')
    index = 0
    while index < len(raw):
        text = raw[index].split('#', 1)[0].rstrip()
        number = index + 1
        index += 1
        if not text.strip():
            continue
        loop = re.fullmatch(r'for\s+(\w+)\s+in\s+(\d+)\.\.(\d+)', text.strip())
        if loop:
            if text != text.lstrip():
                raise PatchError(f'{path}:{number}: nested for')
            body = []
            while index < len(raw) and (raw[index].startswith((' ', '\t')) or not raw[index].split('#', 1)[0].strip()):
                if raw[index].split('#', 1)[0].strip():
                    body.append((index + 1, raw[index].split('#', 1)[0].strip()))
                index += 1
            if not body:
                raise PatchError(f'{path}:{number}: empty for')
            variable, first, last = loop.group(1), int(loop.group(2)), int(loop.group(3))
            for value in range(first, last + 1):
                for line_number, line in body:
                    def substitute(match):
                        offset = int(match.group(2) or 0)
                        return str(value + offset)
                    lines.append((line_number, re.sub(r'\{' + variable + r'([+-]\d+)?\}',
                                                      lambda m: str(value + int(m.group(1) or 0)), line)))
            continue
        if text != text.lstrip():
            raise PatchError(f'{path}:{number}: indented line outside a for')
        lines.append((number, text.strip()))
    return lines


def apply(patch_path, netlist, flop_twin=None):
    """Applies the patch; returns a list of database edits and a summary."""
    refs = {}
    edits = []          # ('net', name) ('inst', name, cell) ('connect', inst, pin, net) ('destroy', inst)
    new_nets = []
    new_cells = []
    rewired = []
    lost_loads = set()
    created = set()
    lines = expand(patch_path)

    def net_of(token, number):
        if token in refs:
            return refs[token]
        if token in netlist.ports:
            return token
        if token in created_nets:
            return token
        raise PatchError(f'{patch_path}:{number}: unknown net {token}')

    created_nets = set()
    # nets that new cells drive may be read before the line that creates them
    future = set()
    for number, line in lines:
        words = line.split()
        if words[0] == 'cell' and len(words) > 3 and words[2] in netlist.outputs:
            for item in words[3:]:
                pin, _, token = item.partition('=')
                if pin in netlist.outputs[words[2]]:
                    if token in future:
                        raise PatchError(f'{patch_path}:{number}: net {token} has two new drivers')
                    future.add(token)
    for number, line in lines:
        words = line.split()
        kind = words[0]
        if kind == 'ref':
            if len(words) != 4 or words[2] not in ('pin', 'port'):
                raise PatchError(f'{patch_path}:{number}: unparsed ref')
            name = words[1]
            if words[2] == 'pin':
                instance_name, pin = words[3].rsplit('/', 1)
                instance = netlist.find(instance_name)
                net = instance.conns.get(pin)
                if net is None:
                    raise PatchError(f'{patch_path}:{number}: {instance.name}/{pin} has no net')
            else:
                if words[3] not in netlist.ports:
                    raise PatchError(f'{patch_path}:{number}: no port {words[3]}')
                net = words[3]
                loads = netlist.loads(net)
                if len(loads) == 1:
                    instance = netlist.instances[loads[0][0]]
                    if re.match(r'BUF', instance.cell):
                        outputs = [pin for pin in instance.conns if netlist.is_output(instance, pin)]
                        net = instance.conns[outputs[0]]
            refs[name] = net
        elif kind == 'cell':
            if len(words) < 4:
                raise PatchError(f'{patch_path}:{number}: unparsed cell')
            name, cell = words[1], words[2]
            if name in netlist.instances:
                raise PatchError(f'{patch_path}:{number}: instance {name} exists already')
            if cell not in netlist.outputs:
                raise PatchError(f'{patch_path}:{number}: no Liberty for {cell}')
            conns = OrderedDict()
            instance = Instance(cell, name, conns, None)
            instance.new = True
            netlist.instances[name] = instance
            created.add(name)
            db_cell = cell
            if flop_twin and name and cell in flop_twin:
                db_cell = flop_twin[cell]
            edits.append(('inst', name, db_cell))
            new_cells.append((name, cell))
            for item in words[3:]:
                if '=' not in item:
                    raise PatchError(f'{patch_path}:{number}: unparsed connection {item}')
                pin, token = item.split('=', 1)
                if pin in netlist.outputs[cell]:
                    if token in refs or token in netlist.ports or token in created_nets:
                        raise PatchError(f'{patch_path}:{number}: output {name}/{pin} onto an existing net {token}')
                    created_nets.add(token)
                    new_nets.append(token)
                    edits.append(('net', token))
                    net = token
                elif token in future:
                    net = token
                else:
                    net = net_of(token, number)
                netlist.connect(instance, pin, net)
                edits.append(('connect', name, pin, net))
        elif kind == 'loads':
            if len(words) != 3:
                raise PatchError(f'{patch_path}:{number}: unparsed loads')
            source, target = net_of(words[1], number), net_of(words[2], number)
            moved = [(inst, pin) for inst, pin in netlist.loads(source) if inst not in created]
            if not moved:
                raise PatchError(f'{patch_path}:{number}: {source} has no loads to move')
            for inst, pin in moved:
                netlist.connect(netlist.instances[inst], pin, target)
                edits.append(('connect', inst, pin, target))
                rewired.append((inst, pin, source, target))
        elif kind == 'connect':
            if len(words) != 3:
                raise PatchError(f'{patch_path}:{number}: unparsed connect')
            instance_name, pin = words[1].rsplit('/', 1)
            instance = netlist.find(instance_name)
            target = net_of(words[2], number)
            old = netlist.connect(instance, pin, target)
            if old is not None:
                lost_loads.add(old)
            edits.append(('connect', instance.name, pin, target))
            rewired.append((instance.name, pin, old, target))
        elif kind == 'sweep':
            removed = sweep(netlist, lost_loads)
            for name in removed:
                edits.append(('destroy', name))
        else:
            raise PatchError(f'{patch_path}:{number}: unknown line kind {kind}')
    # a netlist cannot hold a cell and a net of one name
    nets = set(netlist.ports)
    for instance in netlist.instances.values():
        nets.update(instance.conns.values())
    clashes = sorted(name for name, _ in new_cells if name in nets) + sorted(net for net in new_nets if net in netlist.instances)
    if clashes:
        raise PatchError(f'{patch_path}: {len(clashes)} new names are both a cell and a net, such as {clashes[0]}')
    summary = {'new_cells': new_cells, 'new_nets': new_nets, 'rewired': rewired,
               'removed': [edit[1] for edit in edits if edit[0] == 'destroy'], 'refs': refs}
    return edits, summary


def sweep(netlist, nets):
    """Removes the combinational cells that drive only nets without loads, from these nets backwards."""
    removed = []
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in netlist.ports or netlist.loads(net):
            continue
        for name, pin in netlist.drivers(net):
            instance = netlist.instances.get(name)
            if instance is None or instance.new:
                continue
            outputs = [p for p in instance.conns if netlist.is_output(instance, p)]
            if any(netlist.loads(instance.conns[p]) or instance.conns[p] in netlist.ports
                   for p in outputs if instance.conns[p] is not None):
                continue
            if instance.cell in netlist.sequential:
                raise PatchError(f'sweep reached register {name}: the patch would leave it unread')
            for p, n in list(instance.conns.items()):
                if n is not None:
                    netlist.net_pins[n].remove((name, p))
                    if not netlist.is_output(instance, p):
                        pending.append(n)
            del netlist.instances[name]
            netlist.removed_spans[name] = instance.span
            removed.append(name)
    return removed


def write_netlist(netlist, summary, path, header):
    text = netlist.text
    spans = []
    for instance in netlist.instances.values():
        if instance.span and instance.changed:
            spans.append((instance.span, '\n' + netlist.instance_text(instance)))
    for name in summary['removed']:
        span = netlist.removed_spans.get(name)
        if span is None:
            raise PatchError(f'cannot remove {name}: it was not in the netlist read')
        spans.append((span, ''))
    pieces = []
    position = 0
    for (start, end), replacement in sorted(spans):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    out = ''.join(pieces)
    # nets left with no pin are no longer declared
    dead = [net for net, pins in netlist.net_pins.items() if not pins and net not in netlist.ports]
    for net in dead:
        pattern = re.compile(r'\n\s*wire\s+' + re.escape(verilog_name(net).rstrip()) + r'\s*;')
        out = pattern.sub('', out, count=1)
    declarations = ''.join(f'  wire {verilog_name(net)};\n' for net in summary['new_nets'])
    cells = ''.join(netlist.instance_text(netlist.instances[name]) + '\n' for name, _ in summary['new_cells'])
    # new nets are declared before their first use, at the head of the module's body
    start = out.index(';', re.search(r'\bmodule\s', out).end()) + 1
    end = out.rindex('endmodule')
    out = header + out[:start] + '\n' + declarations + out[start:end] + cells + out[end:]
    with open(path, 'w') as handle:
        handle.write(out)


def db_name(name, vectors=None):
    """The database's name: a bit of a declared vector keeps its brackets, any other name escapes them."""
    bit = re.fullmatch(r'(.+)\[(\d+)\]', name)
    if vectors is not None and bit and bit.group(1) in vectors:
        return name
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(name):
    return '{' + name + '}'


def write_tcl(edits, path, header, vectors):
    lines = [header.rstrip('\n').replace('//', '#'), '']
    lines.append('# each command fails the stage when its object is missing')
    # new nets first: a new cell may read a net that a later one drives
    for edit in [edit for edit in edits if edit[0] == 'net'] + [edit for edit in edits if edit[0] != 'net']:
        if edit[0] == 'net':
            lines.append(f'eco_net {tcl_word(db_name(edit[1], vectors))}')
        elif edit[0] == 'inst':
            lines.append(f'eco_inst {tcl_word(db_name(edit[1]))} {edit[2]}')
        elif edit[0] == 'connect':
            lines.append(f'eco_connect {tcl_word(db_name(edit[1]))} {edit[2]} {tcl_word(db_name(edit[3], vectors))}')
        elif edit[0] == 'destroy':
            lines.append(f'eco_destroy {tcl_word(db_name(edit[1]))}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('patch')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist-out')
    parser.add_argument('--tcl-out')
    parser.add_argument('--report')
    parser.add_argument('--scan-twins', action='store_true',
                        help='new DFFHQNx<n> flops become SDFHx<n> of the same flavour in the database edits')
    args = parser.parse_args()
    try:
        outputs, sequential = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, outputs)
        netlist.sequential = sequential
        twins = {}
        if args.scan_twins:
            for cell in outputs:
                match = re.fullmatch(r'DFFHQNx(\d+)_(ASAP7_75t_\w+)', cell)
                if match:
                    twins[cell] = f'SDFHx{match.group(1)}_{match.group(2)}'
        edits, summary = apply(args.patch, netlist, twins)
        header = (f'// Generated by eco/skid/patch.py from {args.patch} on {args.netlist}; do not edit.\n')
        if args.netlist_out:
            write_netlist(netlist, summary, args.netlist_out, header)
        if args.tcl_out:
            write_tcl(edits, args.tcl_out, header, netlist.vectors)
        counts = defaultdict(int)
        for _, cell in summary['new_cells']:
            counts[cell] += 1
        report = [f'patch {args.patch} on {args.netlist}',
                  f'cells added: {len(summary["new_cells"])} ('
                  + ', '.join(f'{count} {cell}' for cell, count in sorted(counts.items())) + ')',
                  f'cells removed: {len(summary["removed"])} ({", ".join(summary["removed"])})',
                  f'pins rewired: {len(summary["rewired"])}',
                  f'nets added: {len(summary["new_nets"])}']
        for name in ('ready', 'reset', 'valid_n', 'offer_valid'):
            if name in summary['refs']:
                report.append(f'reference {name}: {summary["refs"][name]}')
        for inst, pin, old, new in summary['rewired']:
            report.append(f'  {inst}/{pin}: {old} -> {new}')
        text = '\n'.join(report) + '\n'
        if args.report:
            with open(args.report, 'w') as handle:
                handle.write(text)
        print('\n'.join(report[:6]))
    except PatchError as error:
        print(f'patch: error: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
