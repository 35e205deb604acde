#!/usr/bin/env python3
"""Clock gate groups"""

import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)')
GATE = 'sg13g2_slgcp_1'


def clean(name):
    return name.strip().lstrip('\\').strip()


def read_netlist(path):
    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    text = open(path).read()
    for master, name, body in CELL.findall(text):
        name = clean(name)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ('X', 'Y', 'Q', 'Q_N', 'GCLK'):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return cells, loads


def read_power(path):
    power = {}
    with open(path) as table:
        head = table.readline().rstrip('\n').split('\t')
        if head[:2] != ['instance', 'cell'] or head[-1] != 'total_w':
            sys.exit(f'FAIL {path}: not a power table by instance')
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(head):
                sys.exit(f'FAIL {path}: unparsed line {line.strip()}')
            power[fields[0]] = float(fields[-1])
    return power


def behind(gate, cells, loads):
    """Tree cells and registers that a gate clocks."""
    tree, registers = [], []
    nets = [cells[gate][1]['GCLK']]
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if re.match(r'sg13g2_(buf|inv)', master):
                tree.append(name)
                nets.append(pins.get('X', pins.get('Y')))
            elif pin == 'CLK':
                registers.append(name)
            else:
                sys.exit(f'FAIL {gate} clocks {name}/{pin}, which is neither a tree cell nor a register')
    return tree, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--power', help="sign-off's power table by instance (instances.tsv)")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print(f'reading {args.netlist}')
    cells, loads = read_netlist(args.netlist)
    power = read_power(args.power) if args.power else {}
    gates = sorted(name for name, (master, _) in cells.items() if master == GATE)
    if not gates:
        sys.exit('FAIL no clock gate in the netlist')

    # free registers: those whose clock comes through no gate
    gated = set()
    groups = collections.defaultdict(list)
    for gate in gates:
        tree, registers = behind(gate, cells, loads)
        if not registers:
            sys.exit(f'FAIL {gate} clocks no register')
        gated.update(registers)
        groups[cells[gate][1]['GATE']].append((gate, tree, registers))
    free = [name for name, (master, pins) in cells.items()
            if 'CLK' in pins and master.startswith('sg13g2_sdf') and name not in gated]
    missing = [name for name in gates + free if power and name not in power]
    if missing:
        sys.exit(f'FAIL {len(missing)} cells have no power figure, such as {missing[0]}')
    free_mean = sum(power[name] for name in free) / len(free) if power else 0.0
    print(f'{len(gates)} gates on {len(groups)} enables, {len(gated)} gated and {len(free)} free registers')

    # one row per enable: its registers, gates and power in uW
    rows = []
    for enable, members in groups.items():
        gates_of = [gate for gate, _, _ in members]
        tree = [cell for _, cells_behind, _ in members for cell in cells_behind]
        registers = [cell for _, _, regs in members for cell in regs]
        row = {'enable': enable, 'first_gate': gates_of[0], 'registers': len(registers),
               'gates': len(gates_of), 'tree_cells': len(tree)}
        if power:
            gate_uw = 1e6 * sum(power[cell] for cell in gates_of + tree)
            register_uw = 1e6 * sum(power[cell] for cell in registers)
            saved_uw = 1e6 * free_mean * len(registers) - register_uw - gate_uw
            row.update(gate_uw=gate_uw, register_uw=register_uw, saved_uw=saved_uw)
        rows.append(row)
    rows.sort(key=lambda row: (row['registers'], row['enable']))

    with open(args.out, 'w') as out:
        keys = list(rows[0])
        out.write('\t'.join(keys) + '\n')
        for row in rows:
            out.write('\t'.join(f'{row[key]:.2f}' if isinstance(row[key], float) else str(row[key])
                                for key in keys) + '\n')
    print(f'wrote {len(rows)} enable groups to {args.out}')

    # summary by group size
    sizes = collections.defaultdict(list)
    for row in rows:
        sizes[row['registers']].append(row)
    print('registers  groups  gates' + ('  gate+tree uW  registers uW  saved uW' if power else ''))
    for size in sorted(sizes):
        group = sizes[size]
        line = f'{size:9d}  {len(group):6d}  {sum(row["gates"] for row in group):5d}'
        if power:
            line += (f'  {sum(row["gate_uw"] for row in group):12.1f}'
                     f'  {sum(row["register_uw"] for row in group):12.1f}'
                     f'  {sum(row["saved_uw"] for row in group):8.1f}')
        print(line)
    if power:
        print(f'a free register takes {1e6 * free_mean:.2f} uW on the workload')


if __name__ == '__main__':
    main()
