"""Compares two GDS files as layouts, sorting the shapes and instances of each cell."""
import hashlib
import sys

import klayout.db as db


def digest(path):
    layout = db.Layout()
    layout.read(path)
    entries = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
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
        # Cell indexes follow the order of the file, so instances are named by cell
        instances = sorted(f'{inst.cell.name} {inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}'
                           for inst in cell.each_inst())
        entries[(cell.name, 'instances')] = hashlib.sha256('\n'.join(instances).encode()).hexdigest()
    return entries


def main(argv):
    if len(argv) != 3:
        print('usage: gds_compare.py A.gds B.gds')
        return 2
    first = digest(argv[1])
    second = digest(argv[2])
    differing = [key for key in sorted(set(first) | set(second)) if first.get(key) != second.get(key)]
    print(f'gds_compare: entries {len(first)} and {len(second)}, differing {len(differing)}')
    for key in differing[:20]:
        print(f'gds_compare: differs {key[0]} {key[1]}')
    return 1 if differing else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
