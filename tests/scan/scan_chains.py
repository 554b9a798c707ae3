import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
from flat_netlist import Netlist, NetlistError  # noqa: E402


def trace(netlist, index):
    scan_input = f'scan_in[{index}]'
    expected_end = f'scan_out[{index}]'
    if netlist.ports.get(scan_input) != 'input' or netlist.ports.get(expected_end) != 'output':
        raise NetlistError(f'chain {index}: no port {scan_input} or {expected_end}')
    net = scan_input
    flops = []
    on_chain = set()
    inverters = 0
    inverted_outputs = 0
    buffers = 0
    while True:
        successors = netlist.chain_successors(net)
        if len(successors) != 1:
            after = flops[-1] if flops else scan_input
            names = ', '.join(successor[1] for successor in successors[:4])
            raise NetlistError(f'chain {index}: {len(successors)} successors after {after} {names}')
        kind, name, passed, cells = successors[0]
        inverters += passed
        buffers += cells
        if kind == 'port':
            if name != expected_end:
                raise NetlistError(f'chain {index}: ends on {name}')
            break
        if name in on_chain:
            raise NetlistError(f'chain {index}: {name} reached twice')
        on_chain.add(name)
        flops.append(name)
        role = netlist.role(name)
        connections = netlist.instances[name][1]
        outputs = [pin for pin in role['outputs'] if pin in connections]
        if len(outputs) != 1:
            raise NetlistError(f'chain {index}: {name} drives {len(outputs)} scan outputs')
        inverted_outputs += role['outputs'][outputs[0]] == 'inverted'
        net = connections[outputs[0]]
    clocks = sorted({netlist.clock_port(flop) or 'none' for flop in flops})
    return {'index': index, 'length': len(flops), 'inverts': (inverters + inverted_outputs) % 2, 'clocks': clocks,
            'flops': flops, 'buffers': buffers, 'inverters': inverters, 'inverted_outputs': inverted_outputs,
            'scan_in': scan_input, 'scan_out': expected_end,
            'first': flops[0] if flops else '', 'last': flops[-1] if flops else ''}


# HAND-OFF TABLE
# Written only from a clean trace, with nothing from the run itself, so that the same netlist
# always gives the same bytes.
TABLE_COLUMNS = ('chain', 'clock', 'scan_in', 'scan_out', 'length', 'qn_outputs', 'inverters', 'parity')


def write_table(path, chains):
    rows = [TABLE_COLUMNS]
    for chain in chains:
        rows.append((str(chain['index']), chain['clocks'][0], chain['scan_in'], chain['scan_out'], str(chain['length']),
                     str(chain['inverted_outputs']), str(chain['inverters']),
                     'inverted' if chain['inverts'] else 'direct'))
    widths = [max(len(row[column]) for row in rows) for column in range(len(TABLE_COLUMNS))]
    lines = ['# pimb scan chains, generated from the final netlist by tests/scan/scan_chains.py',
             '# A chain is inverted when its QN outputs and inverters add up to an odd number.']
    for row in rows:
        lines.append('  '.join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def master_of(netlist, name):
    return netlist.instances[name][0]


def main():
    parser = argparse.ArgumentParser(
        description='Traces the scan chains of a flat netlist for the shift bench and the hand-off table.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--pins', required=True, help='pin file written beside the cell models')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--plusargs', help='file of plusargs for the bench')
    parser.add_argument('--table', help='hand-off table of the chains, written only when the trace passes')
    parser.add_argument('--spare-prefix', default='spare_', help='name prefix of the spare cells')
    arguments = parser.parse_args()

    with open(arguments.pins) as stream:
        cells = json.load(stream)
    try:
        netlist = Netlist(arguments.netlist, cells)
        chains = [trace(netlist, index) for index in range(arguments.chains)]
    except NetlistError as error:
        sys.exit(f'SCAN TRACE FAIL: {error}')
    macros = sorted(name for name in netlist.unknown if not name.startswith('fakeram'))
    if macros:
        sys.exit(f'SCAN TRACE FAIL: no cell model for {", ".join(macros[:8])}')

    scan_flops = [name for name in netlist.instances if (netlist.role(name) or {}).get('kind') == 'scan_flop']
    chained = sum(chain['length'] for chain in chains)
    lines = [f'+chains={arguments.chains}']
    failures = []
    for chain in chains:
        index = chain['index']
        print(f"chain {index:2d}  {'+'.join(chain['clocks']):9s} {chain['length']:5d} flops  {chain['buffers']:4d} buffers  "
              f"{'inverting' if chain['inverts'] else 'direct':9s}  {chain['first']} -> {chain['last']}")
        if len(chain['clocks']) != 1 or chain['clocks'][0] not in ('core_clk', 'apb_clk'):
            failures.append(f"chain {index} is clocked by {'+'.join(chain['clocks'])}")
        if chain['length'] == 0:
            failures.append(f'chain {index} holds no flop')
        lines.append(f"+chain{index}_length={chain['length']} +chain{index}_inverts={chain['inverts']} "
                     f"+chain{index}_apb={int(chain['clocks'] == ['apb_clk'])}")
    print(f'{chained} flops on {arguments.chains} chains, {len(scan_flops)} scan flops in the netlist')
    if chained != len(scan_flops):
        failures.append(f'{len(scan_flops) - chained} scan flops are on no chain')

    # Flops without scan: those with an asynchronous set or clear, which the kit has no scan
    # flop for and test_mode bypasses, and the spare flops of a metal-only reserve, which take
    # part in no function and so stay off the chains.
    plain = [name for name, (master, _) in netlist.instances.items() if master.startswith('DFF')]
    spares = [name for name in plain if name.startswith(arguments.spare_prefix)]
    asynchronous = [name for name in plain if name not in spares and master_of(netlist, name).startswith('DFFASR')]
    others = sorted(set(plain) - set(spares) - set(asynchronous))
    print(f'{len(plain)} flops without scan: {len(asynchronous)} with an asynchronous set or clear, '
          f'{len(spares)} spare flops ({arguments.spare_prefix}*)')
    if others:
        failures.append(f"{len(others)} other flops without scan: {', '.join(others[:4])}")
    if arguments.plusargs:
        with open(arguments.plusargs, 'w') as stream:
            stream.write('\n'.join(lines) + '\n')
    if failures:
        sys.exit('SCAN TRACE FAIL: ' + '; '.join(failures))
    if arguments.table:
        write_table(arguments.table, chains)
        print(f'chain table written to {arguments.table}')


if __name__ == '__main__':
    main()
