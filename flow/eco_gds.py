#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and the blocks' own layouts."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('output')
    parser.add_argument('--design', required=True)
    parser.add_argument('--tech', required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--gds', nargs='+', required=True, help="the cells' and blocks' GDS")
    parser.add_argument('--allow-empty', default='', help='pattern of cells that may have no layout')
    args = parser.parse_args()

    # The technology's LEF paths are relative to its own folder and the
    # DEF's, so a DEF streamed from elsewhere loses its vias without an
    # error. Every LEF is given here with its full path instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit('eco_gds: no cell %s in %s' % (args.design, args.def_file))

    # The DEF reader draws each cell from its LEF: drop those shapes, keep the
    # vias and fill it made, and take the cells from their GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_') \
                and not cell.name.endswith('_DEF_FILL'):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.design).copy_tree(layout.cell(args.design))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in streamed.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print('eco_gds: cell %s has no layout' % cell.name)
            errors += 1
        if cell.name != args.design and cell.parent_cells() == 0:
            print('eco_gds: cell %s is placed nowhere' % cell.name)
            errors += 1

    # signal vias are drawn in VIA_ cells; none means the LEF was not read
    vias = [cell for cell in streamed.each_cell() if cell.name.startswith('VIA_')]
    if not vias:
        print('eco_gds: no via cells in %s' % args.def_file)
        errors += 1

    save = db.SaveLayoutOptions()
    save.format = 'GDS2'
    streamed.write(args.output, save)
    print('eco_gds: %d cells, %d via cells, %d errors' % (streamed.cells(), len(vias), errors))
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
