"""Hold endpoints and hold buffers of the top by class, as tables for the record."""
import collections
import re
import sys

MARGIN = 15.0
APB = {'psel', 'penable', 'pwrite', 'paddr', 'pwdata', 'prdata', 'pready', 'pslverr'}
ROWS = [
    ('port-in:rsp', 'response inputs'),
    ('scan-SI', 'scan hops (SI)'),
    ('scan-SI cross', 'scan hops between leaf nets'),
    ('scan-SI same', 'scan hops on one leaf net'),
    ('reg-D', 'register to register (D)'),
    ('port-in:scan', 'scan inputs'),
    ('port-in:apb', 'APB inputs'),
    ('lane', 'lane pins'),
    ('macro', 'macro pins'),
    ('port-in:req', 'request ready'),
    ('port-out:il', 'interaction-list outputs'),
]


def interface(port):
    name = re.sub(r'\[.*', '', port)
    for prefix in ('rsp', 'req', 'scan'):
        if name.startswith(prefix):
            return prefix
    if re.match(r'il\d*_', name):
        return 'il'
    return 'apb' if name in APB else name


def klass(end, start, registers):
    def inst(pin):
        return pin.rsplit('/', 1)[0] if '/' in pin else None
    end_inst, start_inst = inst(end), inst(start)
    if end_inst is None:
        return 'port-out:' + interface(end)
    if re.match(r'u_lane\d$', end_inst):
        return 'lane'
    if end_inst not in registers:
        return 'macro'
    if start_inst is None:
        return 'port-in:' + interface(start)
    if re.match(r'u_lane\d$', start_inst):
        return 'lane'
    if start_inst not in registers:
        return 'macro'
    pin = end.rsplit('/', 1)[1]
    return {'SI': 'scan-SI', 'D': 'reg-D'}.get(pin, 'reg-' + pin)


def fields(path, count):
    for number, line in enumerate(open(path), 1):
        parts = line.rstrip('\n').split('\t')
        if len(parts) != count:
            raise SystemExit(f'{path}:{number}: expected {count} fields')
        yield [part.replace('\\', '') for part in parts]


def main(folder):
    leaf = dict(fields(f'{folder}/top_leaves.tsv', 2))
    ends = collections.defaultdict(dict)
    for scene, end, start, slack in fields(f'{folder}/top_endpoints.tsv', 4):
        ends[end][scene] = (float(slack), start)
    if not ends:
        raise SystemExit('no endpoints')

    def hop(cls, end, start):
        if cls != 'scan-SI':
            return cls
        same = leaf.get(end.rsplit('/', 1)[0]) == leaf.get(start.rsplit('/', 1)[0])
        return 'scan-SI same' if same else 'scan-SI cross'

    cls_of, worst = {}, collections.defaultdict(lambda: {'fast': None, 'slow': None})
    rows = collections.defaultdict(collections.Counter)
    below_zero = 0
    for end, scenes in ends.items():
        slack, start = min(scenes.values())
        cls = hop(klass(end, start, leaf), end, start)
        cls_of[end] = cls
        if slack >= MARGIN:
            continue
        below_zero += slack < 0
        for key in (cls, 'scan-SI') if cls.startswith('scan-SI ') else (cls,):
            rows[key]['endpoints'] += 1
            for scene, (value, _) in scenes.items():
                if value < MARGIN and (worst[key][scene] is None or value < worst[key][scene]):
                    worst[key][scene] = value

    stages = {}
    for stage in ('4_2_repair', '5_1_groute'):
        stages[stage] = {name: (master, start, end, float(area))
                         for name, master, area, slack, start, end in fields(f'{folder}/top_buffers_{stage}.tsv', 6)}
    masters = collections.Counter()
    for stage, buffers in stages.items():
        for name, (master, start, end, _) in buffers.items():
            if stage == '5_1_groute' and name in stages['4_2_repair']:
                continue
            cls = cls_of.get(end) or hop(klass(end, start, leaf), end, start)
            for key in (cls, 'scan-SI') if cls.startswith('scan-SI ') else (cls,):
                rows[key][stage] += 1
            rows['total'][stage] += 1
            rows['HB cells' if master.startswith('HB') else 'BUF cells'][stage] += 1
    area = 0.0
    for master, _, _, cell_area in stages['5_1_groute'].values():
        masters[master] += 1
        area += cell_area

    known = {key for key, _ in ROWS}
    unknown = [key for key in rows if key not in known | {'total', 'HB cells', 'BUF cells'}]
    if unknown:
        raise SystemExit(f'classes without a row: {unknown}')

    def ps(value):
        return f'over {MARGIN:.0f}' if value is None else f'{value:+.1f}'

    print('=========================== ========= ======== ======== ============ ============')
    print('class                       endpoints FF (ps)  SS (ps)  buffers,     buffers,')
    print('                                                        tree repair  global route')
    print('=========================== ========= ======== ======== ============ ============')
    for key, title in ROWS:
        row = rows[key]
        print(f"{title:27s} {row['endpoints']:<9d} {ps(worst[key]['fast']):8s} {ps(worst[key]['slow']):8s} "
              f"{row['4_2_repair']:<12,d} {row['5_1_groute']:<12,d}")
    total = sum(rows[key]['endpoints'] for key, _ in ROWS if not key.startswith('scan-SI '))
    print(f"{'total':27s} {total:<9,d} {'':8s} {'':8s} {rows['total']['4_2_repair']:<12,d} {rows['total']['5_1_groute']:<12,d}")
    print(f"{'below 0 ps':27s} {below_zero:<9d}")
    for key in ('HB cells', 'BUF cells'):
        print(f"{key:27s} {'':9s} {'':8s} {'':8s} {rows[key]['4_2_repair']:<12,d} {rows[key]['5_1_groute']:<12,d}")
    print('=========================== ========= ======== ======== ============ ============')
    print()
    print('hold buffers after global route: ' + ', '.join(f'{count} {master}' for master, count in sorted(masters.items()))
          + f', {area:.1f} um2')


if __name__ == '__main__':
    main(sys.argv[1])
