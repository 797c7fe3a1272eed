"""Reader for flat structural Verilog netlists written by synthesis or placement."""

import re

INSTANCE = re.compile(r'^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', re.S)
ASSIGN = re.compile(r'^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$', re.S)
DECLARATION = re.compile(r'^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$', re.S)
KEYWORDS = ('wire', 'reg', 'module', 'endmodule', 'supply0', 'supply1', 'tri')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.assigns = {}
        self.unparsed = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        if text.count('endmodule') != 1:
            raise ValueError(f'{path}: expected one flat module, found {text.count("endmodule")}')
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith('module') or statement.startswith('endmodule'):
                continue
            word = statement.split(None, 1)[0]
            if word in KEYWORDS:
                continue
            match = DECLARATION.match(statement)
            if match:
                direction, msb, lsb, name = match.groups()
                name = clean(name)
                if msb is None:
                    self.ports[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        self.ports[f'{name}[{bit}]'] = direction
                continue
            match = ASSIGN.match(statement)
            if match:
                self.assigns[clean(match.group(1))] = clean(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if match:
                cell, name, body = match.groups()
                pins = {pin: clean(net) for pin, net in PIN.findall(body)}
                self.instances[clean(name)] = (cell, pins)
                continue
            self.unparsed.append(statement[:120])

    def cells(self):
        return ((name, cell) for name, (cell, _) in self.instances.items())
