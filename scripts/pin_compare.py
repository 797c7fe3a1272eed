#!/usr/bin/env python3
"""Outline, pins, macros and M8/M9 power straps of two DEFs, compared item by item."""

import argparse
import collections
import re
import sys

STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
STRAP_LAYERS = ('M8', 'M9')
PLACEMENTS = {'PLACED', 'FIXED', 'COVER'}
SUPPLY_USES = {'POWER', 'GROUND'}

# Sections read past without parsing
SKIPPED_SECTIONS = {'VIAS', 'NONDEFAULTRULES', 'REGIONS', 'NETS', 'GROUPS', 'BLOCKAGES', 'FILLS', 'SCANCHAINS',
                    'SLOTS', 'STYLES', 'PINPROPERTIES', 'PROPERTYDEFINITIONS'}
SKIPPED_STATEMENTS = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'HISTORY',
                      'NAMESCASESENSITIVE', 'GCELLGRID', 'COMPONENTMASKSHIFT'}

# Options kept as written and compared as text
PIN_TEXT_OPTIONS = {'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY', 'MUSTJOIN', 'ANTENNAPINPARTIALMETALAREA',
                    'ANTENNAPINPARTIALMETALSIDEAREA', 'ANTENNAPINPARTIALCUTAREA', 'ANTENNAPINDIFFAREA',
                    'ANTENNAMODEL', 'ANTENNAPINGATEAREA', 'ANTENNAPINMAXAREACAR', 'ANTENNAPINMAXSIDEAREACAR',
                    'ANTENNAPINMAXCUTCAR', 'PROPERTY'}
COMPONENT_TEXT_OPTIONS = {'EEQMASTER', 'SOURCE', 'HALO', 'ROUTEHALO', 'WEIGHT', 'REGION', 'MASKSHIFT', 'PROPERTY'}
SPECIALNET_TEXT_OPTIONS = {'VOLTAGE', 'USE', 'SOURCE', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'WEIGHT', 'FIXEDBUMP',
                           'PROPERTY'}


class ParseError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.line_number = 0
        self.pending = []

    def fail(self, message):
        raise ParseError(f'{self.path}:{self.line_number}: {message}')

    def split(self, line):
        tokens = []
        for token in line.split():
            if token.startswith('#'):
                break
            if token != ';' and token.endswith(';'):
                tokens.extend((token[:-1], ';'))
            else:
                tokens.append(token)
        return tokens

    def token(self):
        while not self.pending:
            line = self.handle.readline()
            if not line:
                return None
            self.line_number += 1
            self.pending = self.split(line)[::-1]
        return self.pending.pop()

    def statement(self):
        tokens = []
        while True:
            token = self.token()
            if token is None:
                self.fail('file ends inside a statement')
            if token == ';':
                return tokens
            if token.startswith('"') and not (len(token) > 1 and token.endswith('"')):
                while not token.endswith('"') or len(token) == 1:
                    more = self.token()
                    if more is None:
                        self.fail('file ends inside a string')
                    token += ' ' + more
            tokens.append(token)

    def skip_section(self, name):
        self.pending = []
        for line in self.handle:
            self.line_number += 1
            if line.lstrip().startswith('END ') and line.split()[:2] == ['END', name]:
                return
        self.fail(f'no END {name}')


def integer(reader, token):
    try:
        return int(token)
    except ValueError:
        reader.fail(f'expected an integer, found "{token}"')


def point(reader, tokens, index, previous=None):
    """A point ( x y ) or ( x y extension ), where * repeats the previous coordinate."""
    if tokens[index:index + 1] != ['(']:
        reader.fail(f'expected "(", found "{" ".join(tokens[index:index + 3])}"')
    values = []
    index += 1
    while index < len(tokens) and tokens[index] != ')':
        values.append(tokens[index])
        index += 1
    if index >= len(tokens) or len(values) not in (2, 3):
        reader.fail(f'malformed point in "{" ".join(tokens[:6])} ..."')
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == '*':
            if previous is None:
                reader.fail('"*" without a previous point')
            coordinates.append(previous[axis])
        else:
            coordinates.append(integer(reader, value))
    return tuple(coordinates), index + 1


def text_option(tokens, index):
    """Tokens of one option up to the next "+", kept as text."""
    end = index
    while end < len(tokens) and tokens[end] != '+':
        end += 1
    return ' '.join(tokens[index:end]), end


def layer_options(tokens, index):
    options = []
    while index < len(tokens) and tokens[index] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
        options.append(f'{tokens[index]} {tokens[index + 1]}')
        index += 2
    return tuple(options), index


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.pins = {}
        self.macros = {}
        self.cells = 0
        self.straps = collections.Counter()
        self.vias = collections.Counter()
        reader = Reader(path)
        try:
            self.read(reader)
        except IndexError:
            reader.fail('statement ends early')

    def read(self, reader):
        seen = set()
        while True:
            token = reader.token()
            if token is None:
                reader.fail('no END DESIGN')
            if token == 'END':
                name = reader.token()
                if name != 'DESIGN':
                    reader.fail(f'unexpected END {name}')
                break
            if token in ('PINS', 'COMPONENTS', 'SPECIALNETS'):
                self.read_section(reader, token)
                seen.add(token)
            elif token in SKIPPED_SECTIONS:
                reader.skip_section(token)
            elif token == 'UNITS':
                words = reader.statement()
                if words[:2] != ['DISTANCE', 'MICRONS'] or len(words) != 3:
                    reader.fail('cannot read UNITS')
                self.dbu = integer(reader, words[2])
            elif token == 'DIEAREA':
                words = reader.statement()
                points, index = [], 0
                while index < len(words):
                    xy, index = point(reader, words, index)
                    points.append(xy)
                if len(points) < 2:
                    reader.fail('DIEAREA has fewer than two points')
                self.die = tuple(points)
            elif token == 'ROW':
                self.read_row(reader, reader.statement())
            elif token == 'TRACKS':
                words = reader.statement()
                if len(words) < 8 or words[2] != 'DO' or words[4] != 'STEP':
                    reader.fail('cannot read TRACKS')
                self.tracks.append((words[0], integer(reader, words[1]), integer(reader, words[3]),
                                    integer(reader, words[5]), tuple(words[6:])))
            elif token in SKIPPED_STATEMENTS:
                reader.statement()
            else:
                reader.fail(f'unknown statement "{token}"')

        # Everything the comparison needs must be present
        missing = [name for name in ('PINS', 'COMPONENTS', 'SPECIALNETS') if name not in seen]
        if self.dbu is None:
            missing.append('UNITS')
        if self.die is None:
            missing.append('DIEAREA')
        if not self.rows:
            missing.append('ROW')
        if missing:
            raise ParseError(f'{self.path}: no {", ".join(missing)}')

    def read_section(self, reader, name):
        words = reader.statement()
        if len(words) != 1:
            reader.fail(f'cannot read the {name} header')
        expected = integer(reader, words[0])
        count = 0
        while True:
            token = reader.token()
            if token == 'END':
                if reader.token() != name:
                    reader.fail(f'{name} is not closed')
                break
            if token != '-':
                reader.fail(f'expected "-" in {name}, found "{token}"')
            tokens = reader.statement()
            if not tokens:
                reader.fail(f'empty entry in {name}')
            if name == 'PINS':
                self.read_pin(reader, tokens)
            elif name == 'COMPONENTS':
                self.read_component(reader, tokens)
            else:
                self.read_special_net(reader, tokens)
            count += 1
        if count != expected:
            reader.fail(f'{name} declares {expected} entries and holds {count}')

    def read_row(self, reader, words):
        if len(words) < 5:
            reader.fail('cannot read ROW')
        name, site, orient = words[0], words[1], words[4]
        x, y = integer(reader, words[2]), integer(reader, words[3])
        count_x = count_y = 1
        step_x = step_y = 0
        if len(words) > 5:
            if words[5] != 'DO' or words[7] != 'BY':
                reader.fail(f'cannot read ROW {name}')
            count_x, count_y = integer(reader, words[6]), integer(reader, words[8])
            if len(words) > 9 and words[9] == 'STEP':
                step_x, step_y = integer(reader, words[10]), integer(reader, words[11])
        self.rows.append((site, x, y, orient, count_x, count_y, step_x, step_y))

    def read_pin(self, reader, tokens):
        name = tokens[0]
        if name in self.pins:
            reader.fail(f'pin {name} appears twice')
        pin = {'net': None, 'special': False, 'direction': None, 'use': 'SIGNAL', 'text': [], 'ports': []}
        port = None
        index = 1
        while index < len(tokens):
            if tokens[index] != '+' or index + 1 >= len(tokens):
                reader.fail(f'pin {name}: expected an option at "{tokens[index]}"')
            key = tokens[index + 1]
            index += 2
            if key in ('NET', 'DIRECTION', 'USE'):
                pin[key.lower()] = tokens[index]
                index += 1
            elif key == 'SPECIAL':
                pin['special'] = True
            elif key == 'PORT':
                port = {'shapes': [], 'placement': None}
                pin['ports'].append(port)
            elif key in ('LAYER', 'POLYGON', 'VIA') or key in PLACEMENTS:
                if port is None:
                    port = {'shapes': [], 'placement': None}
                    pin['ports'].append(port)
                if key in PLACEMENTS:
                    if port['placement'] is not None:
                        reader.fail(f'pin {name}: a port placed twice')
                    xy, index = point(reader, tokens, index)
                    if index >= len(tokens):
                        reader.fail(f'pin {name}: no orientation')
                    port['placement'] = (key, xy, tokens[index])
                    index += 1
                else:
                    shape, index = self.pin_shape(reader, name, key, tokens, index)
                    port['shapes'].append(shape)
            elif key in PIN_TEXT_OPTIONS:
                text, index = text_option(tokens, index)
                pin['text'].append(f'{key} {text}')
            else:
                reader.fail(f'pin {name}: unknown option "{key}"')
        for port in pin['ports']:
            port['shapes'].sort()
        self.pins[name] = pin

    def pin_shape(self, reader, name, key, tokens, index):
        if index >= len(tokens):
            reader.fail(f'pin {name}: {key} without a layer')
        layer = tokens[index]
        options, index = layer_options(tokens, index + 1)
        points = []
        previous = None
        while index < len(tokens) and tokens[index] == '(':
            previous, index = point(reader, tokens, index, previous)
            points.append(previous)
        wanted = {'LAYER': 2, 'VIA': 1}.get(key)
        if (wanted and len(points) != wanted) or (key == 'POLYGON' and len(points) < 3):
            reader.fail(f'pin {name}: {key} {layer} with {len(points)} points')
        return (key, layer, options, tuple(points)), index

    def read_component(self, reader, tokens):
        if len(tokens) < 2:
            reader.fail('component without a master')
        name, master = tokens[0], tokens[1]
        placement = None
        text = []
        index = 2
        while index < len(tokens):
            if tokens[index] != '+' or index + 1 >= len(tokens):
                reader.fail(f'component {name}: expected an option at "{tokens[index]}"')
            key = tokens[index + 1]
            index += 2
            if key in PLACEMENTS:
                xy, index = point(reader, tokens, index)
                if index >= len(tokens):
                    reader.fail(f'component {name}: no orientation')
                placement = (key, xy, tokens[index])
                index += 1
            elif key == 'UNPLACED':
                placement = ('UNPLACED', None, None)
            elif key in COMPONENT_TEXT_OPTIONS:
                option, index = text_option(tokens, index)
                text.append(f'{key} {option}')
            else:
                reader.fail(f'component {name}: unknown option "{key}"')
        if STANDARD_CELL.search(master):
            self.cells += 1
            return
        if name in self.macros:
            reader.fail(f'component {name} appears twice')
        self.macros[name] = {'master': master, 'placement': placement, 'text': sorted(text)}

    def read_special_net(self, reader, tokens):
        net = tokens[0]
        index = 1
        while index < len(tokens) and tokens[index] == '(':
            end = tokens.index(')', index) if ')' in tokens[index:] else None
            if end is None:
                reader.fail(f'special net {net}: connection not closed')
            index = end + 1
        while index < len(tokens):
            if tokens[index] != '+' or index + 1 >= len(tokens):
                reader.fail(f'special net {net}: expected an option at "{tokens[index]}"')
            key = tokens[index + 1]
            index += 2
            if key in ('ROUTED', 'FIXED', 'COVER'):
                index = self.read_wiring(reader, net, tokens, index)
            elif key == 'SHIELD':
                index = self.read_wiring(reader, net, tokens, index + 1)
            elif key in ('RECT', 'POLYGON'):
                layer = tokens[index]
                options, index = layer_options(tokens, index + 1)
                points = []
                previous = None
                while index < len(tokens) and tokens[index] == '(':
                    previous, index = point(reader, tokens, index, previous)
                    points.append(previous)
                if layer in STRAP_LAYERS:
                    self.straps[(net, layer, key, options, tuple(sorted(points)))] += 1
            elif key in SPECIALNET_TEXT_OPTIONS:
                _, index = text_option(tokens, index)
            else:
                reader.fail(f'special net {net}: unknown option "{key}"')

    def read_wiring(self, reader, net, tokens, index):
        """One ROUTED, FIXED, COVER or SHIELD list of wires joined by NEW; returns the index after it."""
        while True:
            if index + 1 >= len(tokens):
                reader.fail(f'special net {net}: wire without a layer and width')
            layer, width = tokens[index], integer(reader, tokens[index + 1])
            index += 2
            options = []
            while index + 1 < len(tokens) and tokens[index] == '+' and tokens[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                options.append(f'{tokens[index + 1]} {tokens[index + 2]}')
                index += 3
            options = tuple(options)
            previous = None
            segments = 0
            mask = None
            after_via = False
            while index < len(tokens) and tokens[index] not in ('NEW', '+'):
                if tokens[index] == 'MASK':
                    mask = tokens[index + 1]
                    index += 2
                elif tokens[index] == '(':
                    if after_via:
                        # The layer after a via depends on the via's definition, which is not read.
                        reader.fail(f'special net {net}: {layer} wire goes on past a via')
                    start = previous
                    previous, index = point(reader, tokens, index, previous)
                    if start is not None:
                        segments += 1
                        if layer in STRAP_LAYERS:
                            ends = tuple(sorted((start, previous)))
                            mark = (f'MASK {mask}',) if mask else ()
                            self.straps[(net, layer, 'WIRE', options + mark, width, ends)] += 1
                    mask = None
                else:
                    if previous is None:
                        reader.fail(f'special net {net}: via {tokens[index]} without a point')
                    via = tokens[index]
                    index += 1
                    array = ()
                    if index < len(tokens) and tokens[index] == 'DO':
                        array = tuple(tokens[index:index + 8])
                        index += 8
                    if layer in STRAP_LAYERS:
                        self.vias[(net, layer, via, options, mask, previous, array)] += 1
                    mask = None
                    after_via = True
            if not segments and not after_via:
                reader.fail(f'special net {net}: {layer} wire with one point and no via')
            if index < len(tokens) and tokens[index] == 'NEW':
                index += 1
                continue
            return index

    # Summaries
    def core(self):
        x_low = min(row[1] for row in self.rows)
        y_low = min(row[2] for row in self.rows)
        heights = sorted({row[2] for row in self.rows})
        height = min((b - a for a, b in zip(heights, heights[1:])), default=None)
        x_high = y_high = None
        for site, x, y, orient, count_x, count_y, step_x, step_y in self.rows:
            if step_x <= 0 or (count_y > 1 and step_y <= 0) or height is None:
                raise ParseError(f'{self.path}: the width or height of the {site} rows is not in the DEF')
            right = x + count_x * step_x
            top = y + (count_y * step_y if count_y > 1 else height)
            x_high = right if x_high is None else max(x_high, right)
            y_high = top if y_high is None else max(y_high, top)
        return ((x_low, y_low), (x_high, y_high))

    def supply_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin['use'] in SUPPLY_USES}

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin['use'] not in SUPPLY_USES}

    def straps_on(self, layer):
        return collections.Counter({key: count for key, count in self.straps.items() if key[1] == layer})


class Comparison:
    def __init__(self, first, second, labels):
        self.designs = (first, second)
        self.labels = labels
        self.counts = []
        self.differences = []

    def microns(self, value):
        return f'{value / self.designs[0].dbu:.3f}'

    def where(self, xy):
        return f'({self.microns(xy[0])} {self.microns(xy[1])})'

    def add(self, category, first_count, second_count):
        self.counts.append((category, first_count, second_count))

    def differ(self, category, item, first, second):
        self.differences.append((category, f'{item}: {first} in {self.labels[0]}, {second} in {self.labels[1]}'))

    def only_in(self, category, item, label):
        self.differences.append((category, f'{item}: only in {label}'))

    def outline(self):
        first, second = self.designs
        self.add('die area', 1, 1)
        if first.die != second.die:
            self.differ('die area', 'DIEAREA', ' '.join(map(self.where, first.die)),
                        ' '.join(map(self.where, second.die)))
        self.add('core area', 1, 1)
        first_core, second_core = first.core(), second.core()
        if first_core != second_core:
            self.differ('core area', 'row extent', ' '.join(map(self.where, first_core)),
                        ' '.join(map(self.where, second_core)))
        first_rows, second_rows = collections.Counter(first.rows), collections.Counter(second.rows)
        self.add('rows', len(first.rows), len(second.rows))
        for rows, other, label in ((first_rows, second_rows, self.labels[0]), (second_rows, first_rows,
                                                                                 self.labels[1])):
            for row in sorted(rows - other):
                self.only_in('rows', f'{row[0]} at {self.where(row[1:3])} {row[3]} DO {row[4]} BY {row[5]}', label)

    def keyed(self, category, first, second, compare):
        self.add(category, len(first), len(second))
        for name in sorted(set(first) | set(second)):
            if name not in second:
                self.only_in(category, name, self.labels[0])
            elif name not in first:
                self.only_in(category, name, self.labels[1])
            else:
                for field, first_value, second_value in compare(first[name], second[name]):
                    self.differ(category, f'{name} {field}', first_value, second_value)

    def placement_fields(self, first, second):
        first = first or (None, None, None)
        second = second or (None, None, None)
        fields = []
        if first[0] != second[0]:
            fields.append(('status', first[0], second[0]))
        if first[1] != second[1]:
            fields.append(('position', self.where(first[1]) if first[1] else None,
                           self.where(second[1]) if second[1] else None))
        if first[2] != second[2]:
            fields.append(('orientation', first[2], second[2]))
        return fields

    def shape_text(self, shapes):
        return '; '.join(f'{kind} {layer} {" ".join(options)} {" ".join(map(self.where, points))}'
                         .replace('  ', ' ') for kind, layer, options, points in shapes)

    def pin_fields(self, first, second):
        fields = []
        for field in ('net', 'direction', 'use', 'special', 'text'):
            if first[field] != second[field]:
                fields.append((field, first[field], second[field]))
        if len(first['ports']) != len(second['ports']):
            fields.append(('ports', len(first['ports']), len(second['ports'])))
            return fields
        for number, (first_port, second_port) in enumerate(zip(first['ports'], second['ports'])):
            prefix = f'port {number} ' if len(first['ports']) > 1 else ''
            first_layers = sorted({shape[1] for shape in first_port['shapes']})
            second_layers = sorted({shape[1] for shape in second_port['shapes']})
            if first_layers != second_layers:
                fields.append((prefix + 'layer', ' '.join(first_layers), ' '.join(second_layers)))
            if first_port['shapes'] != second_port['shapes']:
                fields.append((prefix + 'shape', self.shape_text(first_port['shapes']),
                               self.shape_text(second_port['shapes'])))
            for field, first_value, second_value in self.placement_fields(first_port['placement'],
                                                                          second_port['placement']):
                fields.append((prefix + field, first_value, second_value))
        return fields

    def macro_fields(self, first, second):
        fields = []
        if first['master'] != second['master']:
            fields.append(('master', first['master'], second['master']))
        fields.extend(self.placement_fields(first['placement'], second['placement']))
        if first['text'] != second['text']:
            fields.append(('options', ' + '.join(first['text']), ' + '.join(second['text'])))
        return fields

    def counted(self, category, first, second, describe):
        self.add(category, sum(first.values()), sum(second.values()))
        for items, label in ((first - second, self.labels[0]), (second - first, self.labels[1])):
            for item in sorted(items, key=str):
                copies = items[item]
                self.only_in(category, describe(item) + (f' ({copies} copies)' if copies > 1 else ''), label)

    def strap_text(self, item):
        net, layer, kind, options = item[:4]
        if kind == 'WIRE':
            width, ends = item[4], item[5]
            shape = f'width {self.microns(width)} {" ".join(map(self.where, ends))}'
        else:
            shape = f'{kind} {" ".join(map(self.where, item[4]))}'
        return f'{net} {layer} {" ".join(options)} {shape}'.replace('  ', ' ')

    def via_text(self, item):
        net, layer, via, options, mask, xy, array = item
        extra = ' '.join(options + ((f'MASK {mask}',) if mask else ()) + array)
        return f'{net} {layer} {via} at {self.where(xy)} {extra}'.rstrip()

    def run(self):
        first, second = self.designs
        self.outline()
        self.keyed('signal pins', first.signal_pins(), second.signal_pins(), self.pin_fields)
        self.keyed('supply pins', first.supply_pins(), second.supply_pins(), self.pin_fields)
        self.keyed('macros', first.macros, second.macros, self.macro_fields)
        for layer in STRAP_LAYERS:
            self.counted(f'{layer} straps', first.straps_on(layer), second.straps_on(layer), self.strap_text)
        self.counted('M8/M9 vias', first.vias, second.vias, self.via_text)

    def empty(self):
        """Categories that must hold something in either DEF."""
        missing = []
        for design, label in zip(self.designs, self.labels):
            checks = {'signal pins': len(design.signal_pins()), 'supply pins': len(design.supply_pins()),
                      'macros': len(design.macros)}
            for layer in STRAP_LAYERS:
                checks[f'{layer} straps'] = sum(design.straps_on(layer).values())
            missing.extend(f'{label} has no {category}' for category, count in checks.items() if count == 0)
        return missing


def plural(count, noun):
    return f'{count} {noun}' + ('' if count == 1 else 's')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--labels', nargs=2, default=('first', 'second'), metavar=('FIRST', 'SECOND'))
    args = parser.parse_args()

    try:
        designs = [Design(path) for path in (args.first, args.second)]
    except (ParseError, OSError) as error:
        print(f'ERROR {error}')
        print('verdict: NOT COMPARED')
        return 2

    print('Outline, pins, macros and M8/M9 straps')
    for label, design in zip(args.labels, designs):
        print(f'{label:<8} {design.path}  ({design.cells} standard cells not compared)')
    print()

    if designs[0].dbu != designs[1].dbu:
        print(f'ERROR units differ: {designs[0].dbu} and {designs[1].dbu} per micron')
        print('verdict: NOT COMPARED')
        return 2

    comparison = Comparison(*designs, args.labels)
    try:
        comparison.run()
    except ParseError as error:
        print(f'ERROR {error}')
        print('verdict: NOT COMPARED')
        return 2

    print(f'{"category":<14}{args.labels[0]:>10}{args.labels[1]:>10}{"differ":>8}')
    for category, first_count, second_count in comparison.counts:
        differing = sum(1 for entry in comparison.differences if entry[0] == category)
        print(f'{category:<14}{first_count:>10}{second_count:>10}{differing:>8}')
    print()
    print(f'die area      {" ".join(map(comparison.where, designs[0].die))} um')
    print(f'core area     {" ".join(map(comparison.where, designs[0].core()))} um')
    print()

    missing = comparison.empty()
    for line in missing:
        print(f'ERROR {line}')
    if comparison.differences:
        print(f'{plural(len(comparison.differences), "difference")}:')
        for category, line in comparison.differences:
            print(f'  {category:<13} {line}')
        print()
    if missing:
        print('verdict: NOT COMPARED')
        return 2
    if comparison.differences:
        print(f'verdict: FAIL, {plural(len(comparison.differences), "difference")}')
        return 1
    print('verdict: PASS, no differences')
    return 0


if __name__ == '__main__':
    sys.exit(main())
