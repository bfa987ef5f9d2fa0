"""Hold at the fast corner of the lane's worst sign-off ends, from global route to sign-off, as tables for the record."""
import collections
import re
import statistics
import sys

OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN'}
STAGES = ('global_route', 'final', 'signoff')


def endpoints(timing, limit_ps):
    rows = []
    for number, line in enumerate(open(timing), 1):
        parts = line.rstrip('\n').split('\t')
        if parts[:3] != ['slack', 'min', 'hold']:
            continue
        if len(parts) != 7:
            raise SystemExit(f'{timing}:{number}: expected 7 fields')
        slack_ps = float(parts[4]) * 1000
        if slack_ps < limit_ps:
            rows.append((slack_ps, parts[5], parts[6]))
    if not rows:
        raise SystemExit(f'{timing}: no hold slack under {limit_ps} ps')
    for slack_ps, end, start in sorted(rows):
        print(f'{slack_ps:.2f}\t{end}\t{start}')


def stages_of(lines):
    found = []
    for line in lines:
        match = re.match(r'^(.*?)\s([v^])\s(\S+)(?:\s+\((\S+)\))?\s*$', line)
        if not match or len(match.group(1).split()) < 2:
            continue
        delay, time = (float(x) for x in match.group(1).split()[-2:])
        found.append((delay, time, match.group(3), match.group(4)))
    return found


def is_wire(pin, cell):
    if cell in ('in', 'out'):
        return False
    name = pin.rsplit('/', 1)[1]
    return not (name in OUTPUTS or name.startswith('rd_out'))


def split(stages):
    wire = sum(delay for delay, _, pin, cell in stages if is_wire(pin, cell))
    return sum(delay for delay, *_ in stages) - wire, wire


def parse(report):
    paths = []
    for block in open(report).read().split('Startpoint: ')[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        cut = next(i for i, line in enumerate(lines) if 'data arrival time' in line)
        launch, capture = lines[:cut], lines[cut + 1:]
        external = next((i for i, line in enumerate(launch) if 'input external delay' in line), None)
        if external is not None:
            clock, data = stages_of(launch[:external]), stages_of(launch[external:])
        else:
            found = stages_of(launch)
            at = next(i for i, stage in enumerate(found) if stage[2] == start + '/CLK')
            clock, data = found[:at + 1], found[at + 1:]
        captured = stages_of(capture)

        def value(key):
            return next(float(line.split()[0]) for line in capture if key in line)
        data_cell, data_wire = split(data)
        paths.append(dict(end=data[-1][2], reference=clock[-1][2], launch=clock[-1][1], capture=captured[-1][1],
                          launch_wire=split(clock)[1], capture_wire=split(captured)[1],
                          data_cell=data_cell, data_wire=data_wire, data=data[-1][1] - clock[-1][1],
                          hold=value('library hold time') + value('clock reconvergence pessimism'),
                          slack=value('slack')))
    return paths


def group(end):
    if end.startswith('u_fill') or end.startswith('u_il.credit'):
        return 'port inputs'
    if end.startswith('u_group.operand'):
        return 'group operands'
    if 'u_macro/' in end or 'u_bank' in end:
        return 'macro pins'
    raise SystemExit(f'no group for {end}')


def table(folder):
    ends = [line.rstrip('\n').split('\t') for line in open(f'{folder}/lane_endpoints.tsv')]
    paths = {stage: parse(f'{folder}/lane_paths_{stage}.rpt') for stage in STAGES}
    for stage, found in paths.items():
        if [p['end'] for p in found] != [end for _, end, _ in ends]:
            raise SystemExit(f'{stage}: the paths do not follow the endpoint list')

    # hold slack falls when launch or data get earlier, or capture or the hold check later
    def parts(before, after):
        return dict(slack=after['slack'] - before['slack'],
                    clocks=(after['launch'] - before['launch']) - (after['capture'] - before['capture']),
                    data_cell=after['data_cell'] - before['data_cell'],
                    data_wire=after['data_wire'] - before['data_wire'],
                    hold=-(after['hold'] - before['hold']),
                    clock_wire=(after['launch_wire'] - before['launch_wire']) - (after['capture_wire'] - before['capture_wire']),
                    launch=after['launch'] - before['launch'], capture=after['capture'] - before['capture'])

    rows = []
    for index, (signoff, end, start) in enumerate(ends):
        route, final, extracted = (paths[stage][index] for stage in STAGES)
        rows.append(dict(end=end, start=start, group=group(end), route=route['slack'], final=final['slack'],
                         extracted=extracted['slack'], signoff=float(signoff),
                         first=parts(route, final), second=parts(final, extracted),
                         rest=float(signoff) - extracted['slack'], reference=extracted['reference']))

    print('========================================== ====== ====== ====== ======')
    print('end (sign-off order)                       global final  sign-   sign-')
    print('                                           route  (ps)   off     off')
    print('                                           (ps)          SPEF   (ps)')
    print('========================================== ====== ====== ====== ======')
    for row in rows[:12]:
        print(f"{row['end'][:42]:42s} {row['route']:<+6.1f} {row['final']:<+6.1f} {row['extracted']:<+6.1f} {row['signoff']:<+6.1f}")
    print('========================================== ====== ====== ====== ======')
    print()

    groups = collections.OrderedDict()
    for key in ('port inputs', 'group operands', 'macro pins'):
        groups[key] = [row for row in rows if row['group'] == key]
    groups['all'] = rows
    keys = ('slack', 'launch', 'capture', 'clocks', 'clock_wire', 'data_cell', 'data_wire', 'hold')
    for name, members in groups.items():
        def median(step, key):
            return statistics.median(row[step][key] for row in members)
        print(f"{name}: {len(members)} ends, median slack global route {statistics.median(r['route'] for r in members):+.1f}, "
              f"final {statistics.median(r['final'] for r in members):+.1f}, sign-off SPEF {statistics.median(r['extracted'] for r in members):+.1f}, "
              f"sign-off {statistics.median(r['signoff'] for r in members):+.1f} ps")
        for step, title in (('first', 'global route to final'), ('second', 'final to sign-off SPEF')):
            print(f'  {title:24s} ' + ' '.join(f'{key} {median(step, key):+.2f}' for key in keys))
        print(f"  {'sign-off SPEF to sign-off':24s} median {statistics.median(r['rest'] for r in members):+.2f}, "
              f"range {min(r['rest'] for r in members):+.2f} to {max(r['rest'] for r in members):+.2f}")
    print()
    print('per end, global route to final | final to sign-off SPEF | sign-off SPEF to sign-off (ps)')
    for row in rows:
        print(f"{row['end'][:44]:44s} " + ' '.join(f"{row['first'][k]:+6.2f}" for k in keys) + ' | '
              + ' '.join(f"{row['second'][k]:+6.2f}" for k in keys) + f" | {row['rest']:+6.2f}  {row['reference']}")


def nets(spef):
    names, totals, net, section = {}, {}, None, None
    with open(spef) as lines:
        for line in lines:
            if line.startswith('*D_NET'):
                parts = line.split()
                net = names.get(parts[1], parts[1])
                totals[net] = [float(parts[2]), 0.0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*'):
                match = re.match(r'^\*(\d+) (\S+)$', line)
                if match and net is None:
                    names['*' + match.group(1)] = match.group(2)
                section = None
            elif section == 'res' and len(line.split()) == 4:
                totals[net][1] += float(line.split()[3])
    if not totals:
        raise SystemExit(f'{spef}: no nets')
    return totals


def compare(flow_spef, signoff_spef):
    flow, signoff = nets(flow_spef), nets(signoff_spef)
    if set(flow) != set(signoff):
        raise SystemExit('the two extractions hold different nets')
    for title, chosen in (('all nets', list(flow)), ('clock nets', [n for n in flow if n.startswith('clknet')])):
        caps = sorted(signoff[n][0] / flow[n][0] for n in chosen if flow[n][0] > 0)
        res = sorted(signoff[n][1] / flow[n][1] for n in chosen if flow[n][1] > 0)
        print(f"{title}: {len(chosen)}, capacitance {sum(flow[n][0] for n in chosen):.3f} -> {sum(signoff[n][0] for n in chosen):.3f} pF "
              f"(median ratio {statistics.median(caps):.3f}), resistance {sum(flow[n][1] for n in chosen):.0f} -> "
              f"{sum(signoff[n][1] for n in chosen):.0f} ohm (median ratio {statistics.median(res):.3f})")


if __name__ == '__main__':
    if sys.argv[1] == 'endpoints':
        endpoints(sys.argv[2], float(sys.argv[3]))
    elif sys.argv[1] == 'spef':
        compare(sys.argv[2], sys.argv[3])
    else:
        table(sys.argv[2])
