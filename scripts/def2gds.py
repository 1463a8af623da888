"""Stream a routed DEF to GDS: the DEF's wires and the cells' own layouts, merged with KLayout."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="cell and block layouts")
    parser.add_argument("--allow-empty", action="append", default=[], help="name pattern of a cell with no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each placed cell is a LEF outline until its own layout replaces it. Vias stay as the DEF drew them.
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    library_cells = {cell.name: cell for cell in library.each_cell()}
    macros = macro_names(args.lef)

    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.name not in macros or cell.cell_index() == top.cell_index():
            continue
        source = library_cells.get(cell.name)
        if source is None:
            if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    if missing:
        print(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}", file=sys.stderr)
        return 1

    # Without dates, a merge of the same layout gives the same bytes, which sign-off's input hashes compare.
    save = db.SaveLayoutOptions()
    save.set_format_from_filename(args.out)
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: {replaced} cell layouts merged into {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
