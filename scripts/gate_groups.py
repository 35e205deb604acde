#!/usr/bin/env python3
"""Clock gate groups"""

import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*(sg13g2_\w+|RM_\w+|lid_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)')
GATE = 'sg13g2_slgcp_1'
OUTPUTS = ('X', 'Y', 'Q', 'Q_N', 'GCLK')
TREE = re.compile(r'sg13g2_(buf|inv)_')
REGISTER = re.compile(r'sg13g2_s?dfr')


def clean(name):
    return name.strip().lstrip('\\').strip()


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        text = open(path).read()
        for master, name, body in CELL.findall(text):
            name = clean(name)
            pins = {pin: clean(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS or (master.startswith(('RM_', 'lid_')) and pin.startswith(('rx_', 'A_DOUT', 'B_DOUT'))):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f'FAIL {path}: no cell read')

    def registers(self):
        return [name for name, (master, pins) in self.cells.items() if REGISTER.match(master) and 'CLK' in pins]

    def clock_of(self, register):
        """The clock that reaches a register in the functional mode."""
        net = self.cells[register][1]['CLK']
        for _ in range(200):
            if net not in self.drivers:
                return net
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if master.startswith('lid_'):
                return pin
            if master.startswith('sg13g2_mux2'):
                # the clock mux takes rx_clk on A0 while test_mode is low
                net = pins['A0']
            elif master == GATE:
                net = pins['CLK']
            elif TREE.match(master):
                net = pins['A']
            else:
                sys.exit(f'FAIL clock of {register} passes {name} ({master}), which the trace does not know')
        sys.exit(f'FAIL clock of {register}: no root within 200 cells')

    def behind(self, gate):
        """Tree cells and registers that a gate clocks."""
        tree, registers = [], []
        nets = [self.cells[gate][1]['GCLK']]
        while nets:
            net = nets.pop()
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if TREE.match(master):
                    tree.append(name)
                    nets.append(pins.get('X', pins.get('Y')))
                elif pin == 'CLK':
                    registers.append(name)
                else:
                    sys.exit(f'FAIL {gate} clocks {name}/{pin}, which is neither a tree cell nor a register')
        return tree, registers

    def enable_of(self, gate):
        """The enable net of a gate, traced back through buffers of the layout's repair."""
        net = self.cells[gate][1]['GATE']
        while net in self.drivers:
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            if not master.startswith('sg13g2_buf_'):
                break
            net = pins['A']
        return net

    def enable_cells(self, register, depth=3):
        """Cells between a register's own output and its data pin: its enable multiplexer."""
        master, pins = self.cells[register]
        data = pins.get('D')
        own = pins.get('Q')
        if data is None or own is None:
            return []

        # the data pin's cone of logic, a few cells deep
        cone = {}
        nets = [(data, 0)]
        while nets:
            net, level = nets.pop()
            if net not in self.drivers or level >= depth:
                continue
            name, _ = self.drivers[net]
            cell_master, cell_pins = self.cells[name]
            if name in cone or not cell_master.startswith('sg13g2_') or REGISTER.match(cell_master):
                continue
            cone[name] = [net for pin, net in cell_pins.items() if pin not in OUTPUTS]
            nets.extend((net, level + 1) for net in cone[name])

        # the cells of the cone that the register's output reaches
        reached = {name for name, inputs in cone.items() if own in inputs}
        grown = True
        while grown:
            grown = False
            for name, inputs in cone.items():
                if name not in reached and any(self.drivers.get(net, (None,))[0] in reached for net in inputs):
                    reached.add(name)
                    grown = True
        driver = self.drivers.get(data, (None,))[0]
        return sorted(reached) if driver in reached else []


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
    if not power:
        sys.exit(f'FAIL {path}: no instance')
    return power


def figure(power, names, path):
    missing = [name for name in names if name not in power]
    if missing:
        sys.exit(f'FAIL {len(missing)} cells have no power figure in {path}, such as {missing[0]}')
    return 1e6 * sum(power[name] for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help="the gated layout's netlist")
    parser.add_argument('--power', required=True, help="sign-off's power table by instance (instances.tsv) of that layout")
    parser.add_argument('--trial-netlist', help='netlist of a trial built without gates')
    parser.add_argument('--trial-power', help="sign-off's power table by instance of that trial")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    if bool(args.trial_netlist) != bool(args.trial_power):
        sys.exit('FAIL --trial-netlist and --trial-power go together')

    print(f'reading {args.netlist}')
    design = Netlist(args.netlist)
    power = read_power(args.power)
    gates = sorted(name for name, (master, _) in design.cells.items() if master == GATE)
    if not gates:
        sys.exit('FAIL no clock gate in the netlist')

    # enable groups and free registers, by clock
    gated = set()
    groups = collections.defaultdict(list)
    for gate in gates:
        tree, registers = design.behind(gate)
        if not registers:
            sys.exit(f'FAIL {gate} clocks no register')
        gated.update(registers)
        groups[design.enable_of(gate)].append((gate, tree, registers))
    free = collections.defaultdict(list)
    for name in design.registers():
        if name not in gated and not name.startswith('spare_'):
            free[design.clock_of(name)].append(name)
    free_mean = {clock: figure(power, names, args.power) / len(names) for clock, names in free.items()}
    pins = {design.cells[gate][1]['GATE'] for gate in gates}
    print(f'{len(gates)} gates on {len(groups)} enables ({len(pins)} nets at the gates), {len(gated)} gated registers')
    for clock, names in sorted(free.items()):
        print(f'free registers on {clock}: {len(names)}, {free_mean[clock]:.2f} uW each on the workload')

    trial = None
    if args.trial_netlist:
        print(f'reading the trial {args.trial_netlist}')
        trial = Netlist(args.trial_netlist)
        trial_power = read_power(args.trial_power)

    # one row per enable, power in uW
    rows = []
    for enable, members in groups.items():
        gates_of = [gate for gate, _, _ in members]
        tree = [cell for _, cells_behind, _ in members for cell in cells_behind]
        registers = [cell for _, _, regs in members for cell in regs]
        clocks = {design.clock_of(name) for name in registers}
        if len(clocks) != 1:
            sys.exit(f'FAIL enable {enable} clocks registers on {sorted(clocks)}')
        clock = clocks.pop()
        row = {'enable': enable, 'first_register': registers[0], 'clock': clock, 'registers': len(registers),
               'gates': len(gates_of), 'tree_cells': len(tree),
               'gate_uw': figure(power, gates_of + tree, args.power),
               'register_uw': figure(power, registers, args.power)}
        row['saved_uw'] = free_mean[clock] * len(registers) - row['register_uw'] - row['gate_uw']
        if trial:
            missing = [name for name in registers if name not in trial.cells]
            if missing:
                sys.exit(f'FAIL {len(missing)} gated registers are not in the trial, such as {missing[0]}')
            muxes = sorted({cell for name in registers for cell in trial.enable_cells(name)})
            row['trial_register_uw'] = figure(trial_power, registers, args.trial_power)
            row['trial_mux_cells'] = len(muxes)
            row['trial_mux_uw'] = figure(trial_power, muxes, args.trial_power)
            row['saved_with_mux_uw'] = (row['trial_register_uw'] + row['trial_mux_uw']
                                        - row['register_uw'] - row['gate_uw'])
        rows.append(row)
    rows.sort(key=lambda row: (row['clock'], row['registers'], row['enable']))

    with open(args.out, 'w') as out:
        keys = list(rows[0])
        out.write('\t'.join(keys) + '\n')
        for row in rows:
            out.write('\t'.join(f'{row[key]:.2f}' if isinstance(row[key], float) else str(row[key])
                                for key in keys) + '\n')
    print(f'wrote {len(rows)} enable groups to {args.out}')

    # every enable, with what its gate saves
    head = f'{"clock":8} {"registers":>9} {"gates":>5} {"gate+tree":>9} {"registers":>9} {"saved":>8}'
    if trial:
        head += f' {"muxes":>5} {"trial regs":>10} {"trial mux":>9} {"saved":>8}'
    print(head + '  first register')
    for row in rows:
        line = (f'{row["clock"]:8} {row["registers"]:9d} {row["gates"]:5d} {row["gate_uw"]:9.1f}'
                f' {row["register_uw"]:9.1f} {row["saved_uw"]:8.1f}')
        if trial:
            line += (f' {row["trial_mux_cells"]:5d} {row["trial_register_uw"]:10.1f} {row["trial_mux_uw"]:9.1f}'
                     f' {row["saved_with_mux_uw"]:8.1f}')
        print(line + '  ' + row['first_register'])
    key = 'saved_with_mux_uw' if trial else 'saved_uw'
    losing = [row for row in rows if row[key] < 0]
    print(f'{len(rows) - len(losing)} enables save, {len(losing)} cost more than they save '
          f'({sum(row[key] for row in losing):.1f} uW together)')


if __name__ == '__main__':
    main()
