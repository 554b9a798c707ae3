#!/usr/bin/env python3
"""Compare two synthesized netlists register by register and write the functional patch.

Each register, clock gate enable and memory input is a compare point. Its fan-in cone is cut
at register outputs, input ports and memory outputs, which both netlists name alike. Points
whose cones differ in structure are compared by a SAT proof in Yosys; those that still differ,
those whose clock or gate differs, and those that only the new netlist has make the patch.
The patch lists the new netlist's cells that drive them, down to the cut.
"""
import argparse
import hashlib
import json
import multiprocessing
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
from flat_netlist import Netlist  # noqa: E402
from liberty_models import evaluate, expression, read_cells  # noqa: E402

MEMORY_OUTPUTS = ('rd_out',)
LAYOUT_INSTANCE = re.compile(r'^\s*\w+\s+\\?(\S+)\s*\(', re.M)


def is_register(master):
    return master.startswith(('DFF', 'SDF'))


def is_clock_gate(master):
    return master.startswith('ICG')


class Design:
    def __init__(self, path, cells):
        self.netlist = Netlist(path, cells)
        self.cells = cells
        self.memory_drivers = {}
        self.memory_inputs = {}
        for name, (master, connections) in self.netlist.instances.items():
            if master in cells:
                continue
            for pin, text in connections.items():
                bits = bus_bits(text)
                for index, net in enumerate(bits):
                    bit = f'{pin}[{len(bits) - 1 - index}]' if len(bits) > 1 or text.startswith('{') else pin
                    if pin in MEMORY_OUTPUTS:
                        self.memory_drivers[net] = f'{name}/{bit}'
                    else:
                        self.memory_inputs[f'{name}/{bit}'] = net
        self.registers = {n for n, (m, _) in self.netlist.instances.items() if is_register(m)}
        self.clock_gates = {n for n, (m, _) in self.netlist.instances.items() if is_clock_gate(m)}
        self.hashes = {}
        self.reused = {}

    def source(self, net):
        """The cut name of a net that starts a cone, or None inside a cone."""
        if net in self.reused:
            return self.reused[net]
        if net in ("1'b0", "1'b1"):
            return f'constant:{net}'
        if self.netlist.ports.get(net) == 'input':
            return f'port:{net}'
        if net in self.memory_drivers:
            return f'memory:{self.memory_drivers[net]}'
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f'net {net} has no driver')
        if driver[0] == 'assign':
            return None
        master = self.netlist.instances[driver[0]][0]
        if is_register(master):
            return f'register:{driver[0]}/{driver[1]}'
        if is_clock_gate(master):
            return f'clock:{driver[0]}'
        return None

    def cone_hash(self, net):
        """A hash of the cone's structure, with cut names at its leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            cut = self.source(current)
            if cut is not None:
                self.hashes[current] = cut
                stack.pop()
                continue
            driver = self.netlist.drivers[current]
            if driver[0] == 'assign':
                inputs = [driver[1]]
            else:
                master, connections = self.netlist.instances[driver[0]]
                inputs = [connections[pin] for pin in sorted(connections) if pin in self.cells[master]['inputs']]
            missing = [n for n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            role = None if driver[0] == 'assign' else self.cells[self.netlist.instances[driver[0]][0]].get('role')
            if driver[0] == 'assign':
                text = self.hashes[driver[1]]
            elif role and role['kind'] == 'buffer':
                text = self.hashes[self.netlist.instances[driver[0]][1][role['input']]]
            else:
                master, connections = self.netlist.instances[driver[0]]
                parts = [function_of(master), driver[1]] + [f'{pin}={self.hashes[connections[pin]]}'
                                                            for pin in sorted(connections) if pin in self.cells[master]['inputs']]
                text = hashlib.sha1('|'.join(parts).encode()).hexdigest()
            self.hashes[current] = text
            stack.pop()
        return self.hashes[net]

    def cone_cells(self, net, into):
        """Every cell of the cone, down to the cut."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.source(current) is not None:
                continue
            driver = self.netlist.drivers[current]
            if driver[0] == 'assign':
                stack.append(driver[1])
                continue
            if driver[0] in into:
                continue
            into.add(driver[0])
            master, connections = self.netlist.instances[driver[0]]
            stack.extend(connections[pin] for pin in connections if pin in self.cells[master]['inputs'])

    def clock_of(self, instance):
        """The clock gate or port behind a register's clock pin, through buffers."""
        net = self.netlist.instances[instance][1].get('CLK')
        for _ in range(64):
            if net is None:
                return None
            if self.netlist.ports.get(net) == 'input':
                return f'port:{net}'
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == 'assign':
                net = driver[1]
                continue
            master, connections = self.netlist.instances[driver[0]]
            if is_clock_gate(master):
                return f'gate:{driver[0]}'
            role = self.cells[master].get('role')
            if not role or role['kind'] not in ('buffer', 'inverter'):
                return None
            net = connections[role['input']]
        return None

    def points(self):
        """Compare points: name -> (net of the point, clock)."""
        found = {}
        for name in self.registers:
            connections = self.netlist.instances[name][1]
            for pin in ('D', 'RESETN', 'SETN'):
                if pin in connections:
                    found[f'{name}/{pin}'] = (connections[pin], self.clock_of(name))
        for name in self.clock_gates:
            connections = self.netlist.instances[name][1]
            for pin in ('ENA', 'SE'):
                found[f'{name}/{pin}'] = (connections[pin], self.clock_of(name))
        for name, net in self.memory_inputs.items():
            found[name] = (net, None)
        return found


# Drive strength and threshold voltage do not change a cell's function.
def function_of(master):
    return re.sub(r'x(\d+)?(p\d+)?_ASAP7_75t_(L|SL|R)$', '', master)


def bus_bits(text):
    text = text.strip()
    if not text.startswith('{'):
        return [text.lstrip('\\').strip()]
    return [word.strip().lstrip('\\').strip() for word in text.strip('{}').split(',')]


def blif_name(text):
    return re.sub(r'[^A-Za-z0-9_.\[\]$/:]', '_', text)


class Functions:
    """Truth tables of the library's combinational cells, from their Liberty functions."""

    def __init__(self, liberty):
        self.tables = {}
        for path in liberty:
            for name, cell in read_cells(path).items():
                pins = [group for group in cell['groups'] if group['kind'] == 'pin']
                inputs = sorted(p['name'] for p in pins if p['attributes'].get('direction') == 'input')
                if any(g['kind'] in ('ff', 'latch', 'statetable') for g in cell['groups']):
                    continue
                outputs = {}
                for pin in pins:
                    function = pin['attributes'].get('function')
                    if pin['attributes'].get('direction') == 'output' and function:
                        outputs[pin['name']] = expression(function, set(inputs))
                if outputs:
                    self.tables[name] = (inputs, outputs)

    def rows(self, master, output):
        inputs, outputs = self.tables[master]
        found = []
        for index in range(1 << len(inputs)):
            values = {pin: (index >> bit) & 1 for bit, pin in enumerate(inputs)}
            if evaluate(outputs[output], values):
                found.append(''.join(str(values[pin]) for pin in inputs))
        return found


def write_blif(design, functions, path, module, points, nets, inputs):
    """The points' cones as a combinational BLIF model, with the cut names as inputs."""
    cells = set()
    for net in nets:
        design.cone_cells(net, cells)

    def signal(net):
        cut = design.source(net)
        if cut is not None:
            return blif_name(cut)
        driver = design.netlist.drivers[net]
        if driver[0] == 'assign':
            return signal(driver[1])
        return blif_name(f'{module}:{net}')

    lines = [f'.model {module}', '.inputs ' + ' '.join(blif_name(i) for i in inputs),
             '.outputs ' + ' '.join(blif_name('point:' + p) for p in points)]
    for constant, value in (("1'b0", ''), ("1'b1", '1')):
        lines += [f'.names {blif_name("constant:" + constant)}'] + ([value] if value else [])
    for cell in sorted(cells):
        master, connections = design.netlist.instances[cell]
        if master not in functions.tables:
            raise SystemExit(f'{cell}: {master} has no function for the proof')
        pins, outputs = functions.tables[master]
        for output in outputs:
            if output not in connections:
                continue
            lines.append('.names ' + ' '.join(signal(connections[pin]) for pin in pins) + ' ' + signal(connections[output]))
            lines += [f'{row} 1' if pins else '1' for row in functions.rows(master, output)]
    for point, net in zip(points, nets):
        lines.append(f'.names {signal(net)} {blif_name("point:" + point)}')
        lines.append('1 1')
    lines.append('.end')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def cec(job):
    """Whether ABC proves the points of a batch equal: 'equal', 'differ' or 'undecided'."""
    points, index = job
    old, new, functions, old_points, new_points, folder = PROOF_STATE
    old_nets = [old_points[p][0] for p in points]
    new_nets = [new_points[p][0] for p in points]
    cuts = set()
    for design, nets in ((old, old_nets), (new, new_nets)):
        found = set()
        for net in nets:
            design.cone_cells(net, found)
        for cell in found:
            for net in design.netlist.instances[cell][1].values():
                cut = design.source(net)
                if cut is not None and not cut.startswith('constant:'):
                    cuts.add(cut)
        for net in nets:
            cut = design.source(net)
            if cut is not None and not cut.startswith('constant:'):
                cuts.add(cut)
    inputs = sorted(cuts)
    old_path = os.path.join(folder, f'batch{index}_old.blif')
    new_path = os.path.join(folder, f'batch{index}_new.blif')
    write_blif(old, functions, old_path, 'old_cones', points, old_nets, inputs)
    write_blif(new, functions, new_path, 'new_cones', points, new_nets, inputs)
    result = subprocess.run(['yosys-abc', '-c', f'cec -T {PROOF_SECONDS} {old_path} {new_path}'],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    os.remove(old_path)
    os.remove(new_path)
    if 'Networks are equivalent' in text:
        return 'equal'
    if 'NOT EQUIVALENT' in text:
        return 'differ'
    return 'undecided'


PROOF_SECONDS = 120
BATCH = 64
PROOF_STATE = None


def prove(old, new, points, functions, folder, workers, old_points=None, new_points=None):
    """Verdict for each point: 'equal', 'differ' or 'undecided', by batches that are split
    in halves until each batch is proved equal or holds one point."""
    global PROOF_STATE
    PROOF_STATE = (old, new, functions, old_points or old.points(), new_points or new.points(), folder)
    verdicts = {}
    pending = [points[i:i + BATCH] for i in range(0, len(points), BATCH)]
    counter = 0
    with multiprocessing.get_context('fork').Pool(workers) as pool:
        while pending:
            jobs = []
            for batch in pending:
                jobs.append((batch, counter))
                counter += 1
            results = pool.map(cec, jobs, chunksize=1)
            pending = []
            for batch, result in zip((job[0] for job in jobs), results):
                if result == 'equal' or len(batch) == 1:
                    for point in batch:
                        verdicts[point] = result
                else:
                    half = len(batch) // 2
                    pending += [batch[:half], batch[half:]]
    return verdicts


# SIMULATION
PATTERN_BITS = 512
MASK = (1 << PATTERN_BITS) - 1


def compiled(functions):
    table = {}
    for master, (pins, outputs) in functions.tables.items():
        table[master] = {pin: compile(text.replace("1'b0", '0').replace("1'b1", 'MASK'), master, 'eval')
                         for pin, text in outputs.items()}
    return table


def simulate(design, programs, cells):
    """Random words on every net that the cells drive, with each cut given a word of its own."""
    values = {}

    def value(net):
        if net in values:
            return values[net]
        cut = design.source(net)
        if cut is not None:
            if cut == "constant:1'b0":
                word = 0
            elif cut == "constant:1'b1":
                word = MASK
            else:
                word = random.Random(cut).getrandbits(PATTERN_BITS)
            values[net] = word
            return word
        driver = design.netlist.drivers[net]
        if driver[0] == 'assign':
            word = value(driver[1])
        else:
            master, connections = design.netlist.instances[driver[0]]
            inputs = {pin: value(connections[pin]) for pin in design.cells[master]['inputs'] if pin in connections}
            inputs['MASK'] = MASK
            word = eval(programs[master][driver[1]], {'__builtins__': {}}, inputs) & MASK
        values[net] = word
        return word

    sys.setrecursionlimit(100000)
    for cell in cells:
        master, connections = design.netlist.instances[cell]
        for pin in design.cells[master]['outputs']:
            if pin in connections:
                value(connections[pin])
    return values


def reuse_old_nets(old, new, functions, points, old_points, new_cone, folder, workers):
    """New nets proved equal to nets of the old cones of the given points, where the old
    net's driver stays in the layout anyway because a point outside the patch reads it.
    Reusing a net of logic that the patch would otherwise remove would keep both."""
    programs = compiled(functions)
    old_cone = set()
    for point in points:
        old.cone_cells(old_points[point][0], old_cone)
    kept = set()
    patched = set(points)
    for point, (net, _) in old_points.items():
        if point not in patched:
            old.cone_cells(net, kept)
    for port, direction in old.netlist.ports.items():
        if direction == 'output' and port in old.netlist.drivers:
            old.cone_cells(port, kept)
    old_cone &= kept
    old_values = simulate(old, programs, old_cone)
    new_values = simulate(new, programs, new_cone)
    by_word = {}
    for net, word in sorted(old_values.items()):
        if old.source(net) is None and word not in (0, MASK):
            by_word.setdefault(word, net)
    pairs = {}
    for net, word in sorted(new_values.items()):
        if new.source(net) is None and word in by_word:
            pairs[net] = by_word[word]
    names = sorted(pairs)
    old_nets = {f'net:{name}': (pairs[name], None) for name in names}
    new_nets = {f'net:{name}': (name, None) for name in names}
    proofs = prove(old, new, sorted(old_nets), functions, folder, workers, old_nets, new_nets) if names else {}
    return {name: pairs[name] for name in names if proofs[f'net:{name}'] == 'equal'}


def tcl_word(text):
    return '{' + text + '}'


def write_tcl(patch, design, path):
    """The patch as Tcl data for the layout stage: cells, their pins' nets, and the cuts."""
    lines = ['# generated by eco/compare_registers.py from the two synthesized netlists']
    lines.append('set patch_points {')
    for point, verdict in sorted(patch['points'].items()):
        instance, pin = point.rsplit('/', 1)
        lines.append(f'  {tcl_word(instance)} {pin} {tcl_word(verdict)}')
    lines.append('}')
    lines.append('set patch_cells {')
    for name, cell in sorted(list(patch['cone'].items()) + list(patch['new_instances'].items())):
        pins = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(cell['connections'].items()))
        clock = cell.get('clock') or '-'
        kind = 'instance' if name in patch['new_instances'] else 'cone'
        lines.append(f'  {tcl_word(name)} {cell["master"]} {kind} {tcl_word(clock)} {{{pins}}}')
    lines.append('}')
    lines.append('set patch_point_nets {')
    for point in sorted(patch['points']):
        lines.append(f'  {tcl_word(point)} {tcl_word(patch["point_nets"][point])}')
    lines.append('}')
    lines.append('set patch_cuts {')
    for net, cut in sorted(patch['cuts'].items()):
        lines.append(f'  {tcl_word(net)} {tcl_word(cut)}')
    lines.append('}')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--pins', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--layout', required=True, help='netlist of the layout that the patch goes into')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells = json.load(open(args.pins))
    old, new = Design(args.old, cells), Design(args.new, cells)
    for design, path in ((old, args.old), (new, args.new)):
        if design.netlist.unknown - {'fakeram7_256x32', 'fakeram_256x64'}:
            raise SystemExit(f'{path}: cells without a model: {sorted(design.netlist.unknown)}')
    old_points, new_points = old.points(), new.points()

    # STRUCTURE
    verdicts = {}
    candidates = []
    for point in sorted(new_points):
        if point not in old_points:
            verdicts[point] = 'new'
            continue
        old_net, old_clock = old_points[point]
        new_net, new_clock = new_points[point]
        if old_clock != new_clock:
            verdicts[point] = f'clock differs: {old_clock} -> {new_clock}'
            continue
        if old.cone_hash(old_net) == new.cone_hash(new_net):
            verdicts[point] = 'same'
        else:
            candidates.append(point)
    removed = sorted(set(old_points) - set(new_points))

    # FUNCTION
    functions = Functions(args.liberty)
    proofs = prove(old, new, candidates, functions, args.out, args.threads) if candidates else {}
    for point in candidates:
        verdicts[point] = {'equal': 'same function', 'differ': 'next state differs',
                           'undecided': 'next state differs (proof undecided)'}[proofs[point]]

    # PATCH
    # Nets inside the new cones that equal nets of the old cones are taken from the old
    # netlist, which the layout still has, so that the patch holds only what is new.
    patched = sorted(p for p, v in verdicts.items() if v not in ('same', 'same function'))
    full_cone = set()
    for point in patched:
        new.cone_cells(new_points[point][0], full_cone)
    reused = reuse_old_nets(old, new, functions, [p for p in patched if p in old_points],
                            old_points, full_cone, args.out, args.threads)
    # Only a cell that the layout kept by name can lend its output.
    with open(args.layout) as stream:
        layout_cells = set(name.replace('\\', '') for name in LAYOUT_INSTANCE.findall(stream.read()))
    new.reused = {}
    for net, old_net in reused.items():
        driver = old.netlist.drivers[old_net]
        if driver[0] != 'assign' and driver[0] in layout_cells:
            new.reused[net] = f'old:{driver[0]}/{driver[1]}'
    cone = set()
    for point in patched:
        new.cone_cells(new_points[point][0], cone)
    print(f'old nets reused: {len(new.reused)}, patch cone {len(full_cone)} -> {len(cone)} cells')
    instances = set(p.split('/')[0] for p in patched if '/' in p)
    new_instances = sorted(i for i in instances if i not in old.netlist.instances)
    patch = {
        'points': {p: verdicts[p] for p in patched},
        'removed_points': removed,
        'new_instances': {i: {'master': new.netlist.instances[i][0],
                              'clock': new.clock_of(i) if i in new.registers | new.clock_gates else None,
                              'connections': new.netlist.instances[i][1]} for i in new_instances},
        'patched_instances': {i: {'clock': new.clock_of(i) if i in new.registers else None}
                              for i in sorted(instances - set(new_instances))},
        'cone': {c: {'master': new.netlist.instances[c][0], 'connections': new.netlist.instances[c][1]}
                 for c in sorted(cone)},
        'cuts': {},
        'point_nets': {p: new_points[p][0] for p in patched},
    }
    for point in patched:
        cut = new.source(new_points[point][0])
        if cut is not None:
            patch['cuts'][new_points[point][0]] = cut
    for cell in cone | set(new_instances):
        for pin, net in new.netlist.instances[cell][1].items():
            cut = new.source(net)
            if cut is not None:
                patch['cuts'][net] = cut
    with open(os.path.join(args.out, 'patch.json'), 'w') as stream:
        json.dump(patch, stream, indent=1, sort_keys=True)
    write_tcl(patch, new, os.path.join(args.out, 'patch.tcl'))

    # REPORT
    counts = defaultdict(int)
    with open(os.path.join(args.out, 'points.tsv'), 'w') as stream:
        stream.write('# generated by eco/compare_registers.py\n# point\tverdict\n')
        for point in sorted(verdicts):
            stream.write(f'{point}\t{verdicts[point]}\n')
            counts[verdicts[point].split(':')[0]] += 1
        for point in removed:
            stream.write(f'{point}\tremoved\n')
    print(f'compare points: {len(new_points)} new netlist, {len(old_points)} old')
    for verdict, count in sorted(counts.items()):
        print(f'  {verdict}: {count}')
    print(f'  removed: {len(removed)}')
    print(f'patched points: {len(patched)}, on {len(instances)} instances ({len(new_instances)} new)')
    print(f'patch cone: {len(cone)} cells')
    if removed:
        raise SystemExit('the new netlist lacks compare points of the old one')


if __name__ == '__main__':
    main()
