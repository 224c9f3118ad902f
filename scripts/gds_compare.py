"""Compares two GDS files as layouts, sorting the shapes and instances of each cell."""
import argparse
import hashlib
import sys

import klayout.db as db

# Metal and via layers of the kit from Metal1 up, in the order of the stack.
BACK_END = [('Metal1', 8), ('Via1', 19), ('Metal2', 10), ('Via2', 29), ('Metal3', 30), ('Via3', 49),
            ('Metal4', 50), ('Via4', 66), ('Metal5', 67), ('MIM', 36), ('Vmim', 129), ('TopVia1', 125),
            ('TopMetal1', 126), ('TopVia2', 133), ('TopMetal2', 134)]


def selection(args):
    """Returns a test on (layer, datatype), or None for every layer."""
    if args.below:
        names = [name for name, _ in BACK_END]
        if args.below not in names:
            raise SystemExit(f'gds_compare: {args.below} is not one of {" ".join(names)}')
        above = {number for _, number in BACK_END[names.index(args.below):]}
        return lambda layer, datatype: layer not in above
    if args.layers:
        wanted = set()
        for item in args.layers.split(','):
            layer, _, datatype = item.partition('/')
            wanted.add((int(layer), int(datatype) if datatype else None))
        return lambda layer, datatype: (layer, None) in wanted or (layer, datatype) in wanted
    return None


def digest(path, chosen, drawn):
    """Hashes of each cell's shapes by layer and of its instances by placed cell; fills drawn with each cell's layers."""
    layout = db.Layout()
    layout.read(path)
    indexes = [index for index in layout.layer_indexes()
               if chosen is None or chosen(layout.get_info(index).layer, layout.get_info(index).datatype)]
    # With a selection, a cell that draws nothing on the chosen layers, such
    # as a via, is left out with its instances.
    kept = {cell.cell_index() for cell in layout.each_cell()
            if chosen is None or any(not cell.bbox_per_layer(index).empty() for index in indexes)}
    entries = {}
    for cell in layout.each_cell():
        if cell.cell_index() not in kept:
            continue
        for index in indexes:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            items = []
            for shape in shapes.each():
                if shape.is_box():
                    items.append('B' + str(shape.box))
                elif shape.is_polygon() or shape.is_simple_polygon():
                    items.append('P' + str(shape.polygon))
                elif shape.is_path():
                    items.append('W' + str(shape.path))
                elif shape.is_text():
                    items.append('T' + str(shape.text))
                else:
                    items.append('O' + str(shape))
            items.sort()
            key = (cell.name, str(layout.get_info(index)))
            entries[key] = hashlib.sha256('\n'.join(items).encode()).hexdigest()
        # Cell indexes follow the order of the file, so instances are named by
        # cell, and kept apart by the cell they place.
        placed = {}
        for inst in cell.each_inst():
            if inst.cell_index in kept:
                placed.setdefault(inst.cell.name, []).append(f'{inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}')
        for child, instances in placed.items():
            entries[(cell.name, f'instances of {child}')] = hashlib.sha256('\n'.join(sorted(instances)).encode()).hexdigest()
    for cell in layout.each_cell():
        drawn[cell.name] = {str(layout.get_info(index)) for index in indexes if not cell.bbox_per_layer(index).empty()}
    return entries


def main(argv):
    parser = argparse.ArgumentParser(description='Compares two GDS files as layouts.')
    parser.add_argument('first')
    parser.add_argument('second')
    chosen = parser.add_mutually_exclusive_group()
    chosen.add_argument('--below', metavar='LAYER',
                        help='only layers other than LAYER and the metal and via layers above it (Metal1: base layers)')
    chosen.add_argument('--layers', metavar='LIST', help='only these GDS layers, as 1,5/22,6')
    args = parser.parse_args(argv[1:])
    chosen_layers = selection(args)
    drawn = {}
    first = digest(args.first, chosen_layers, drawn)
    second = digest(args.second, chosen_layers, drawn)
    differing = [key for key in sorted(set(first) | set(second)) if first.get(key) != second.get(key)]
    print(f'gds_compare: entries {len(first)} and {len(second)}, differing {len(differing)}')
    # A cell placed anew changes every layer that it draws, such as a via's.
    layers = set()
    for cell, item in differing:
        if item.startswith('instances of '):
            layers |= drawn.get(item[len('instances of '):], set())
        else:
            layers.add(item)
    layers = sorted(layers, key=lambda name: [int(part) if part.isdigit() else -1 for part in name.split('/')])
    if layers:
        names = {number: name for name, number in BACK_END}
        named = [f'{item} ({names[int(item.split("/")[0])]})' if item.split('/')[0].isdigit()
                 and int(item.split('/')[0]) in names else item for item in layers]
        print(f'gds_compare: differing layers {" ".join(named)}')
    for key in differing[:20]:
        print(f'gds_compare: differs {key[0]} {key[1]}')
    return 1 if differing else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
