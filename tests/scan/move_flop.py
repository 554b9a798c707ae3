import argparse
import json
import re
import sys

from scan_chains import trace
from flat_netlist import Netlist, NetlistError, rewire


def printed(netlist, net):
    if re.fullmatch(r'[A-Za-z_][\w$]*', net) or net in netlist.ports:
        return net
    return '\\' + net + ' '


def main():
    parser = argparse.ArgumentParser(
        description='Writes a netlist in which the first flop of one chain shifts in the middle of another.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--pins', required=True)
    parser.add_argument('--source', type=int, default=15, help='chain that loses its first flop')
    parser.add_argument('--target', type=int, default=5, help='chain that takes it')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    with open(arguments.pins) as stream:
        cells = json.load(stream)
    try:
        netlist = Netlist(arguments.netlist, cells)
        source = trace(netlist, arguments.source)
        target = trace(netlist, arguments.target)
        moved, after = source['flops'][0], source['flops'][1]
        before = target['flops'][len(target['flops']) // 2]

        # The flop's old successor takes the flop's scan input, the flop takes the scan input of
        # the target flop, and the target flop takes the moved flop's scan output.
        role = netlist.role(moved)
        connections = netlist.instances[moved][1]
        output = next(pin for pin in role['outputs'] if pin in connections)
        moved_input = printed(netlist, connections[role['input']])
        moved_output = printed(netlist, connections[output])
        before_input = printed(netlist, netlist.instances[before][1][netlist.role(before)['input']])
        rewire(arguments.netlist, arguments.output, after, netlist.role(after)['input'], moved_input)
        rewire(arguments.output, arguments.output, moved, role['input'], before_input)
        rewire(arguments.output, arguments.output, before, netlist.role(before)['input'], moved_output)
    except (NetlistError, IndexError, StopIteration) as error:
        sys.exit(f'cannot move a flop from chain {arguments.source} to chain {arguments.target}: {error!r}')
    print(f'{moved} ({netlist.clock_port(moved)}) leaves chain {arguments.source} and shifts ahead of {before} '
          f'({netlist.clock_port(before)}) on chain {arguments.target}, written to {arguments.output}')


if __name__ == '__main__':
    main()
