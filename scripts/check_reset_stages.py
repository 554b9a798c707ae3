import argparse
import fnmatch
import json
import sys

from flat_netlist import Netlist, NetlistError, rewire

# RULES
# Each rule names the drivers and the registers that their fan-out may end on. The two
# synchronizer outputs fall asynchronously, so they may reach only the first of two plain
# registers, and the first register only the second. No synchronous reset, clock gate enable,
# memory control or output then sees an assertion that is not timed to its clock.
RULES = [
    ('core synchronizer', ['u_core_reset.u_sync.u_bypass'],
     ['u_core_reset.released_q$*', 'u_core_reset.flag_set$*']),
    ('core first register', ['u_core_reset.released_q$*'],
     ['u_core_reset.stretch[[]*', 'u_core_reset.reset$*']),
    ('core stretch counter', ['u_core_reset.stretch[[]*'],
     ['u_core_reset.stretch[[]*', 'u_core_reset.reset$*', 'u_core_reset.flag_set$*']),
    ('core-reset flag set', ['u_core_reset.flag_set$*'],
     ['u_apb.u_core_flag.flag$*']),
    ('APB synchronizer', ['u_apb_reset.u_bypass'],
     ['u_apb.reset_stages[[]0[]]*']),
    ('APB first register', ['u_apb.reset_stages[[]0[]]*'],
     ['u_apb.reset_stages[[]1[]]*']),
]


def endpoints(netlist, net, seen):
    found = []
    for instance, pin in netlist.loads.get(net, []):
        if instance == 'assign':
            found += endpoints(netlist, pin, seen)
            continue
        master, connections = netlist.instances[instance]
        cell = netlist.cells.get(master)
        role = cell['role'] if cell else None
        if cell is None or 'CLK' in cell['inputs']:
            # A scan input or output is used only while the chains shift
            if not (role and role.get('kind') == 'scan_flop' and pin == role['input']):
                found.append((instance, pin))
            continue
        if instance in seen:
            continue
        seen.add(instance)
        for output in cell['outputs']:
            if output in connections:
                found += endpoints(netlist, connections[output], seen)
    if netlist.ports.get(net) == 'output' and not net.startswith('scan_out['):
        found.append(('port', net))
    return found


def main():
    parser = argparse.ArgumentParser(description='Holds the reset synchronizer outputs to two plain registers.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--pins', required=True, help='pin file written beside the cell models')
    parser.add_argument('--skip-stage', metavar='OUTPUT',
                        help='write a copy whose second APB reset register takes the first one\'s input, and check it')
    arguments = parser.parse_args()

    with open(arguments.pins) as stream:
        cells = json.load(stream)
    try:
        netlist = Netlist(arguments.netlist, cells)
        if arguments.skip_stage:
            first, second = (next(instance for instance in netlist.instances
                                  if fnmatch.fnmatchcase(instance, f'u_apb.reset_stages[[]{bit}[]]*')) for bit in (0, 1))
            rewire(arguments.netlist, arguments.skip_stage, second, 'D', netlist.instances[first][1]['D'])
            print(f'{second} takes the input of {first} in {arguments.skip_stage}')
            arguments.netlist = arguments.skip_stage
            netlist = Netlist(arguments.netlist, cells)
    except (NetlistError, StopIteration, KeyError) as error:
        sys.exit(f'RESET STAGES FAIL: {error!r}')
    print(f'checking {arguments.netlist}')

    failures = 0
    for name, driver_patterns, allowed in RULES:
        drivers = [instance for instance in netlist.instances
                   if any(fnmatch.fnmatchcase(instance, pattern) for pattern in driver_patterns)]
        if not drivers:
            print(f'FAIL  {name}: no instance matches {" ".join(driver_patterns)}')
            failures += 1
            continue
        reached = []
        for driver in drivers:
            master, connections = netlist.instances[driver]
            cell = netlist.cells.get(master)
            for output in cell['outputs'] if cell else []:
                if output in connections:
                    reached += endpoints(netlist, connections[output], set())
        if not reached:
            print(f'FAIL  {name}: the drivers reach no register')
            failures += 1
            continue
        wrong = [(instance, pin) for instance, pin in reached
                 if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in allowed)]
        for instance, pin in wrong[:10]:
            print(f'FAIL  {name} reaches {instance} {pin}')
        if len(wrong) > 10:
            print(f'FAIL  {name} reaches {len(wrong) - 10} more')
        failures += len(wrong)
        print(f'{"PASS " if not wrong else "     "} {name}: {len(drivers)} drivers, {len(reached)} endpoints')

    if failures:
        sys.exit(f'RESET STAGES FAIL: {failures} endpoints')
    print('RESET STAGES PASS')


if __name__ == '__main__':
    main()
