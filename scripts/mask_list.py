"""Layer-by-layer XOR of two GDS files of the block, and the placed instances of its top cell compared."""
import argparse
import collections
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that the GDS merge writes beyond the kit's map. The kit's LEF/DEF map
# gives the DEF regions a layer name and no number, so the GDS writer numbers
# it; a changed number shows up as an unknown layer and stops the comparison.
PROJECT_LAYERS = {(31, 0): 'REGIONS (DEF regions)'}

METAL_TYPES = ('ROUTING', 'CUT')
NAME_PROPERTY = 1


class SetupError(Exception):
    pass


class KitLayers:
    """Names from the technology file's layer properties and LEF/DEF map, metal and vias from the technology LEF."""

    def __init__(self, lyt, tech_lef):
        self.names = {}
        self.metal_numbers = {}
        self.unmapped = []
        map_entries = self.read_lyt(lyt)
        types = self.read_lef_types(tech_lef)
        for name, kind in types.items():
            if kind not in METAL_TYPES:
                continue
            if name not in map_entries:
                self.unmapped.append(name)
                continue
            self.metal_numbers[map_entries[name][0]] = (name, kind)
        if not any(kind == 'CUT' for _, kind in self.metal_numbers.values()) \
                or not any(kind == 'ROUTING' for _, kind in self.metal_numbers.values()):
            raise SetupError(f'{tech_lef}: no routing or no cut layer maps to a GDS layer')

    def read_lyt(self, lyt):
        try:
            root = ElementTree.parse(lyt).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise SetupError(f'cannot read {lyt}: {error}')
        map_text = root.findtext('reader-options/lefdef/layer-map') or ''
        entries = {}
        for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", map_text):
            entries[name] = (int(layer), int(datatype))
        if not entries:
            raise SetupError(f'{lyt}: no LEF/DEF layer map')

        properties_file = root.findtext('layer-properties_file')
        if not properties_file:
            raise SetupError(f'{lyt}: no layer properties file')
        lyp = os.path.join(os.path.dirname(lyt), properties_file)
        try:
            properties = ElementTree.parse(lyp).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise SetupError(f'cannot read {lyp}: {error}')
        for entry in properties.iter('properties'):
            source = re.fullmatch(r'\s*(\d+)/(\d+)(@\d+)?\s*', entry.findtext('source') or '')
            name = re.sub(r'^\s*\d+\s*/\s*\d+\s+', '', entry.findtext('name') or '').strip()
            if source and name:
                self.names.setdefault((int(source.group(1)), int(source.group(2))), name)
        if not self.names:
            raise SetupError(f'{lyp}: no named layers')

        for name, number in entries.items():
            self.names.setdefault(number, name)
        for number, name in PROJECT_LAYERS.items():
            self.names.setdefault(number, name)
        self.sources = (lyt, lyp)
        return entries

    def read_lef_types(self, tech_lef):
        types = {}
        layer = None
        try:
            with open(tech_lef) as handle:
                for line in handle:
                    words = line.split('#', 1)[0].split()
                    if len(words) == 2 and words[0] == 'LAYER':
                        layer = words[1]
                    elif layer and len(words) >= 2 and words[0] == 'TYPE':
                        types[layer] = words[1]
                    elif layer and words[:2] == ['END', layer]:
                        layer = None
        except OSError as error:
            raise SetupError(f'cannot read {tech_lef}: {error}')
        if not types:
            raise SetupError(f'{tech_lef}: no layer types')
        self.tech_lef = tech_lef
        return types

    def is_metal(self, number):
        return number[0] in self.metal_numbers

    def kind(self, number):
        return self.metal_numbers.get(number[0], (None, None))[1] if number[1] == 0 else None

    def describe_metal(self):
        names = [name for name, _ in sorted(self.metal_numbers.values(), key=lambda item: item[0])]
        return ' '.join(names)


class Gds:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise SetupError(f'no file {path}')
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise SetupError(f'cannot read {path}: {error}')
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise SetupError(f'{path}: no cell {top_name}')
        self.other_tops = sorted(cell.name for cell in self.layout.top_cells() if cell.name != top_name)

    def layers(self):
        return {(info.layer, info.datatype) for info in self.layout.layer_infos()}

    def layer_index(self, number):
        return self.layout.layer(db.LayerInfo(*number))


def via_masters(gds, kit):
    """Leaf cells that hold one cut layer and only the routing layers beside it, as the DEF reader writes vias."""
    vias = set()
    layout = gds.layout
    for cell in layout.each_cell():
        if cell.child_cells() or cell.is_empty():
            continue
        kinds = []
        for index in layout.layer_indexes():
            if cell.shapes(index).is_empty():
                continue
            info = layout.get_info(index)
            kinds.append(kit.kind((info.layer, info.datatype)))
        if kinds.count('CUT') == 1 and kinds.count('ROUTING') in (1, 2) and len(kinds) == kinds.count('CUT') + \
                kinds.count('ROUTING'):
            vias.add(cell.cell_index())
    return vias


def placement_text(placement):
    x, y, angle, mirror, magnification = placement
    text = f'({x:.4f} {y:.4f}) {"m" if mirror else "r"}{angle:g}'
    return text if magnification == 1 else f'{text} *{magnification:g}'


def placed_instances(gds, vias):
    """Instances of the top cell other than vias: (name, master, placement) and the via count."""
    placed = []
    via_count = 0
    dbu = gds.layout.dbu
    for instance in gds.top.each_inst():
        array = instance.cell_inst
        if instance.cell_index in vias:
            via_count += array.size()
            continue
        name = instance.property(NAME_PROPERTY)
        master = instance.cell.name
        for trans in array.each_cplx_trans():
            placement = (round(trans.disp.x * dbu, 6), round(trans.disp.y * dbu, 6), round(trans.angle, 6),
                         trans.is_mirror(), round(trans.mag, 9))
            placed.append((None if name is None or array.size() > 1 else str(name), master, placement))
    return placed, via_count


def compare_instances(reference, changed):
    """Changed instances as (kind, name, text), by instance name where every instance has a unique one."""
    changes = []
    names = [entry[0] for entry in reference], [entry[0] for entry in changed]
    named = all(None not in side and len(set(side)) == len(side) for side in names)
    if named:
        first = {name: (master, placement) for name, master, placement in reference}
        second = {name: (master, placement) for name, master, placement in changed}
        for name in sorted(set(first) | set(second)):
            if name not in second:
                master, placement = first[name]
                changes.append(('removed', name, f'{master} {placement_text(placement)}'))
            elif name not in first:
                master, placement = second[name]
                changes.append(('added', name, f'{master} {placement_text(placement)}'))
            else:
                (old_master, old_placement), (new_master, new_placement) = first[name], second[name]
                if old_master != new_master:
                    changes.append(('master', name, f'{old_master} -> {new_master}'))
                if old_placement != new_placement:
                    changes.append(('moved', name, f'{new_master} {placement_text(old_placement)} -> '
                                                   f'{placement_text(new_placement)}'))
        changes = pair_renamed(changes, first, second)
    else:
        first = collections.Counter((master, placement) for _, master, placement in reference)
        second = collections.Counter((master, placement) for _, master, placement in changed)
        for kind, items in (('removed', first - second), ('added', second - first)):
            for (master, placement), copies in sorted(items.items()):
                for _ in range(copies):
                    changes.append((kind, '-', f'{master} {placement_text(placement)}'))
    return changes, named


def pair_renamed(changes, first, second):
    """A removed and an added instance of one master in one place are a rename, which no mask sees."""
    added = collections.defaultdict(list)
    for kind, name, _ in changes:
        if kind == 'added':
            added[second[name]].append(name)
    renamed = {}
    for kind, name, _ in changes:
        if kind == 'removed' and added.get(first[name]):
            renamed[name] = added[first[name]].pop(0)
    new_names = set(renamed.values())
    kept = [change for change in changes if not (change[0] == 'removed' and change[1] in renamed)
            and not (change[0] == 'added' and change[1] in new_names)]
    for old_name, new_name in sorted(renamed.items()):
        master, placement = first[old_name]
        kept.append(('renamed', old_name, f'-> {new_name} {master} {placement_text(placement)}'))
    return kept


def xor_layers(reference, changed, numbers, tile_um, threads):
    """Differing polygons and area in um2 of every layer, XORed tile by tile over the flattened top cells."""
    processor = db.TilingProcessor()
    processor.dbu = reference.layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    outputs = {}
    statements = []
    for number in numbers:
        tag = f'{number[0]}_{number[1]}'
        processor.input(f'a_{tag}', reference.layout, reference.top.cell_index(), reference.layer_index(number))
        processor.input(f'b_{tag}', changed.layout, changed.top.cell_index(), changed.layer_index(number))
        outputs[number] = db.Region()
        processor.output(f'x_{tag}', outputs[number])
        statements.append(f'_output(x_{tag}, a_{tag} ^ b_{tag})')
    processor.queue('; '.join(statements))
    processor.execute('mask list XOR')

    results = {}
    area_unit = reference.layout.dbu ** 2
    for number, region in outputs.items():
        merged = region.merged()
        results[number] = (merged.count(), merged.area() * area_unit)
    return results


def text_keys(gds, index, box):
    """Texts of one layer whose anchor lies in the half-open box, as (string, placement) with their count."""
    keys = collections.Counter()
    shapes = db.RecursiveShapeIterator(gds.layout, gds.top, index, box, False)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        if box.left <= text.x < box.right and box.bottom <= text.y < box.top:
            keys[(text.string, str(text.trans))] += 1
        shapes.next()
    return keys


def compare_texts(reference, changed, numbers, tile_um):
    """Differing texts of every layer, tile by tile so that only one tile's texts are held at a time."""
    extent = reference.top.bbox() + changed.top.bbox()
    if extent.empty():
        return {}
    step = max(1, int(round(tile_um / reference.layout.dbu)))
    columns = max(1, math.ceil((extent.width() + 1) / step))
    rows = max(1, math.ceil((extent.height() + 1) / step))
    results = {}
    for number in numbers:
        indexes = reference.layer_index(number), changed.layer_index(number)
        differing = 0
        for column in range(columns):
            for row in range(rows):
                left, bottom = extent.left + column * step, extent.bottom + row * step
                box = db.Box(left, bottom, left + step, bottom + step)
                first, second = text_keys(reference, indexes[0], box), text_keys(changed, indexes[1], box)
                differing += sum((first - second).values()) + sum((second - first).values())
        results[number] = differing
    return results


def layers_with_texts(gds):
    numbers = set()
    layout = gds.layout
    for index in layout.layer_indexes():
        for cell_index in [gds.top.cell_index()] + list(gds.top.called_cells()):
            if not layout.cell(cell_index).shapes(index).is_empty() and \
                    next(layout.cell(cell_index).shapes(index).each(db.Shapes.STexts), None) is not None:
                info = layout.get_info(index)
                numbers.add((info.layer, info.datatype))
                break
    return numbers


def plural(count, noun):
    return f'{count} {noun}' + ('' if count == 1 else 's')


def run(args, lines):
    kit = KitLayers(args.lyt, args.tech_lef)
    lines.append(f'layer names   {kit.sources[1]}, LEF/DEF layer map of {kit.sources[0]}')
    lines.append(f'metal/via     routing and cut layers of {kit.tech_lef}, every datatype: {kit.describe_metal()}')
    if kit.unmapped:
        lines.append(f'              not in the GDS map: {" ".join(kit.unmapped)}')

    reference, changed = Gds(args.reference, args.top), Gds(args.changed, args.top)
    if reference.layout.dbu != changed.layout.dbu:
        raise SetupError(f'database units differ: {reference.layout.dbu} and {changed.layout.dbu} um')

    numbers = sorted(reference.layers() | changed.layers())
    unknown = [number for number in numbers if number not in kit.names]
    if unknown:
        raise SetupError('unknown layers ' + ' '.join(f'{layer}/{datatype}' for layer, datatype in unknown))

    # Layers
    start = time.time()
    areas = xor_layers(reference, changed, numbers, args.tile, args.threads)
    text_layers = sorted(layers_with_texts(reference) | layers_with_texts(changed))
    texts = compare_texts(reference, changed, text_layers, args.tile)
    lines.append(f'compared      {len(numbers)} layers, {len(text_layers)} of them with texts, '
                 f'{args.tile:g} um tiles, {args.threads} threads, {time.time() - start:.0f} s')
    lines.append('')

    differing = []
    for number in numbers:
        polygons, area = areas[number]
        text_count = texts.get(number, 0)
        if polygons or text_count:
            differing.append((number, polygons, area, text_count))
    lines.append(f'Differing layers: {len(differing)}')
    lines.append(f'{"layer":<9}{"metal/via":<11}{"polygons":>10}{"area_um2":>16}{"texts":>8}  name')
    for number, polygons, area, text_count in differing:
        layer = f'{number[0]}/{number[1]}'
        lines.append(f'{layer:<9}{"yes" if kit.is_metal(number) else "no":<11}{polygons:>10}{area:>16.6f}'
                     f'{text_count:>8}  {kit.names[number]}')
    lines.append('')

    # Hierarchy
    reference_vias, changed_vias = via_masters(reference, kit), via_masters(changed, kit)
    reference_placed, reference_via_count = placed_instances(reference, reference_vias)
    changed_placed, changed_via_count = placed_instances(changed, changed_vias)
    changes, named = compare_instances(reference_placed, changed_placed)
    for name in sorted(set(reference.other_tops) | set(changed.other_tops)):
        changes.append(('top cell', name, 'outside the compared top cell'))
    lines.append(f'Instances of {args.top}: {len(reference_placed)} placed and {reference_via_count} vias in the '
                 f'reference, {len(changed_placed)} and {changed_via_count} in the changed GDS, '
                 + ('matched by instance name' if named else 'matched by master and placement'))
    renamed = [change for change in changes if change[0] == 'renamed']
    changes = [change for change in changes if change[0] != 'renamed']
    lines.append(f'Hierarchy changes: {len(changes)}')
    for kind, name, text in changes:
        lines.append(f'{kind:<9}{name} {text}')
    lines.append(f'Renamed instances, same master and placement: {len(renamed)}')
    for kind, name, text in renamed:
        lines.append(f'{kind:<9}{name} {text}')
    lines.append('')

    # Verdict
    outside = [entry for entry in differing if not kit.is_metal(entry[0])]
    if outside or changes:
        return 1, f'verdict: FAIL, {plural(len(outside), "layer")} outside metal and via differ, ' \
                  f'{plural(len(changes), "hierarchy change")}'
    if differing:
        return 0, f'verdict: PASS, {plural(len(differing), "metal and via layer")} differ'
    return 0, 'verdict: PASS, no differences'


def write_report(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference')
    parser.add_argument('changed')
    parser.add_argument('top')
    parser.add_argument('report')
    parser.add_argument('--lyt', required=True, help="the kit's KLayout technology file")
    parser.add_argument('--tech-lef', required=True, help="the kit's technology LEF")
    parser.add_argument('--tile', type=float, default=40.0, help='tile size in um')
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()
    if args.tile <= 0 or args.threads < 1:
        parser.error('the tile size and the thread count must be positive')

    lines = [f'Mask list of {args.top}', f'reference     {args.reference}', f'changed       {args.changed}']
    try:
        # A run that is stopped or crashes must not leave an older report standing.
        write_report(args.report, lines + ['verdict: NOT COMPARED, the run did not finish'])
        try:
            status, verdict = run(args, lines)
        except SetupError as error:
            lines.append(f'ERROR {error}')
            status, verdict = 2, 'verdict: NOT COMPARED'
        except Exception as error:
            lines.append(f'ERROR {type(error).__name__}: {error}')
            status, verdict = 2, 'verdict: NOT COMPARED'
        lines.append(verdict)
        write_report(args.report, lines)
    except OSError as error:
        print(f'mask_list: cannot write {args.report}: {error}')
        return 2
    if status == 2:
        print(lines[-2])
    print(f'{args.report}: {verdict}')
    return status


if __name__ == '__main__':
    sys.exit(main())
