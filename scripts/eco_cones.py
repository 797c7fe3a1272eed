#!/usr/bin/env python3
"""Registers that a functional change adds, with the logic that feeds them.

Compares the synthesized netlist of the released RTL with that of the changed
RTL. Registers (flops and clock gates) that only the changed netlist holds are
new; their data and enable inputs are traced back through combinational cells
until a register, a macro or a port is reached, and every cell on the way is
listed as a new cell. Registers match by name, so a boundary is named by the
released register (or macro) and its pin, or by the port; the layout finds its
net there. Written as a Tcl file for the layout's ECO stage:

    set eco_cells {{NAME MASTER {PIN NET ...}} ...}
    set eco_nets {{NET kind ...} ...}    kind: new, pin INSTANCE PIN, port NAME
    set eco_clocks {{REGISTER kind ...}} kind: port NAME, gate INSTANCE (released gate)

New nets take the changed netlist's net name behind a prefix of their own, so
that no net shares a name with a cell (the parasitics reader takes such a name
for a cell).
"""

import argparse
import re
import sys

from verilog_netlist import Netlist

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'CO', 'S'}
REGISTER = re.compile(r'^(DFF|SDF|ICG|ASYNC|DHL|DLL)')
CLOCK_PINS = {'CLK'}


def tcl(word):
    """One Tcl list element, braced where it holds specials."""
    if re.fullmatch(r'[A-Za-z0-9_.:/]+', word):
        return word
    return '{' + word + '}'


def drivers(netlist, macros):
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if cell in macros:
                output = pin.startswith('rd_out')
            else:
                output = pin in OUTPUT_PINS
            if output and net:
                if net in found:
                    raise ValueError(f'net {net} has two drivers')
                found[net] = (name, pin)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('released')
    parser.add_argument('changed')
    parser.add_argument('--out', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--macro', action='append', default=['fakeram_256x128'])
    args = parser.parse_args()

    old = Netlist(args.released)
    new = Netlist(args.changed)
    for netlist, path in ((old, args.released), (new, args.changed)):
        if netlist.unparsed:
            sys.exit(f'{path}: cannot read "{netlist.unparsed[0]}"')
        if netlist.assigns:
            sys.exit(f'{path}: assignments are not handled')
    macros = set(args.macro)

    def is_register(cell):
        return bool(REGISTER.match(cell)) or cell in macros

    old_registers = {name for name, (cell, _) in old.instances.items() if is_register(cell)}
    new_registers = [name for name, (cell, _) in new.instances.items()
                     if is_register(cell) and name not in old_registers]
    missing = [name for name in old_registers if name not in new.instances]
    if missing:
        sys.exit(f'{len(missing)} released registers are missing from the changed netlist, '
                 f'for example {sorted(missing)[0]}')
    # The layout keeps its own sizes, so a register that synthesis sized
    # otherwise is only counted.
    resized = sum(1 for name in old_registers if old.instances[name][0] != new.instances[name][0])

    driver = drivers(new, macros)
    cells = {}
    nets = {}
    clocks = {}

    def net_ref(net):
        """The layout's name for a net of the changed netlist, listed once."""
        if net in nets:
            return nets[net][0]
        if new.ports.get(net) == 'input':
            nets[net] = (net, 'port', net)
            return net
        source = driver.get(net)
        if source is None:
            raise ValueError(f'net {net} has no driver')
        inst, pin = source
        if inst in old_registers:
            nets[net] = (args.prefix + inst + '.' + pin, 'pin', inst, pin)
            return nets[net][0]
        nets[net] = (args.prefix + 'net_' + net.strip('_'), 'new')
        if inst not in cells and not is_register(new.instances[inst][0]):
            copy(inst)
        return nets[net][0]

    def copy(inst):
        cell, pins = new.instances[inst]
        cells[inst] = None
        connections = []
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            connections += [pin, net_ref(net)]
        name = inst if is_register(cell) else args.prefix + inst.strip('_')
        cells[inst] = (name, cell, connections)

    for register in new_registers:
        cell, pins = new.instances[register]
        connections = []
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            if pin in CLOCK_PINS:
                if net in new.ports:
                    clocks[register] = ('port', net)
                else:
                    source = driver.get(net)
                    if source is None or not new.instances[source[0]][0].startswith('ICG'):
                        raise ValueError(f'{register}: clock {net} comes from no port or gate')
                    gate = source[0]
                    clocks[register] = ('gate', gate) if gate in old_registers else ('new', args.prefix + 'net_' + net.strip('_'))
                    if gate not in old_registers:
                        nets.setdefault(net, (args.prefix + 'net_' + net.strip('_'), 'new'))
                continue
            connections += [pin, net_ref(net)]
        cells[register] = (register, cell, connections)

    # Register outputs that feed nothing new still get a net, for the hand-made logic.
    for register in new_registers:
        cell, pins = new.instances[register]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and net not in nets:
                nets[net] = (args.prefix + 'net_' + net.strip('_'), 'new')

    logic = len(cells) - len(new_registers)
    with open(args.out, 'w') as handle:
        handle.write(f'# Generated by scripts/eco_cones.py from {args.released} and {args.changed}\n')
        handle.write(f'# {len(new_registers)} new registers, {logic} cells of logic ahead of them\n')
        handle.write('set eco_cells {\n')
        for name, cell, connections in cells.values():
            handle.write(f'  {{{tcl(name)} {cell} {{{" ".join(tcl(word) for word in connections)}}}}}\n')
        handle.write('}\nset eco_nets {\n')
        for entry in nets.values():
            handle.write('  {' + ' '.join(tcl(word) for word in entry) + '}\n')
        handle.write('}\nset eco_clocks {\n')
        for register, (kind, source) in clocks.items():
            handle.write(f'  {{{tcl(register)} {kind} {tcl(source)}}}\n')
        handle.write('}\n')
        # Output nets of new registers by register and pin
        handle.write('set eco_outputs {\n')
        for register in new_registers:
            cell, pins = new.instances[register]
            for pin, net in sorted(pins.items()):
                if pin in OUTPUT_PINS and net:
                    handle.write(f'  {{{tcl(register)} {pin} {tcl(nets[net][0])}}}\n')
        handle.write('}\n')
    print(f'eco_cones: {len(new_registers)} new registers, {logic} cells of logic, '
          f'{sum(1 for entry in nets.values() if entry[1] != "new")} boundary nets, {len(clocks)} clocks; '
          f'{resized} released registers sized otherwise by synthesis, kept as laid out')


if __name__ == '__main__':
    main()
