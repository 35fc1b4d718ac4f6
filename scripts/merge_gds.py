# ============================================================================
# merge_gds.py
# Routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF files are named in full, so that nothing is looked up relative to
    # the DEF's folder, where a missing LEF only costs a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts
    cells = db.Layout()
    for gds in args.gds:
        cells.read(gds)
    drawn = {cell.name: cell for cell in cells.each_cell()}

    # Only LEF macros need a layout. The reader's via cells are complete.
    macros = set()
    for lef in args.lef:
        with open(lef) as text:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        if cell.name in drawn:
            cell.clear()
            cell.copy_tree(drawn[cell.name])
            replaced += 1
        elif not (allow_empty and allow_empty.fullmatch(cell.name)):
            missing.append(cell.name)

    if missing:
        for name in sorted(missing):
            print(f"no layout for cell {name}")
        print(f"FAIL {len(missing)} cells without a layout")
        return 1

    layout.write(args.out)
    print(f"cells from layouts  {replaced}")
    print(f"top cell            {top.name}")
    print(f"written             {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
