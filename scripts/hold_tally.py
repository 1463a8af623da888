#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_cells import PHYSICAL_CLASSES, copies, fail, layouts, read_def, read_lef

# Hold repair names its buffers hold<N>. The HB delay cells are barred everywhere but in hold repair,
# which also resizes port buffers into them (input<N>, scan_in_buffer_<N>), so every HB cell counts.
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_CELL = re.compile(r"HB\d+xp67_ASAP7_75t_(L|R|SL)$")


def tally(name, path, masters):
    design = read_def(path)
    cells = hold_cells = 0
    cell_area = hold_area = 0.0
    for instance, master in design["components"]:
        if master not in masters:
            fail(f"{instance} in {path} is a {master}, which no LEF given defines")
        area = masters[master]["area"]
        cell_class = masters[master]["class"]
        if cell_class.startswith(PHYSICAL_CLASSES) or cell_class.startswith("BLOCK"):
            continue
        cells += 1
        cell_area += area
        if HOLD_NAME.match(instance.rsplit("/", 1)[-1]) or DELAY_CELL.match(master):
            hold_cells += 1
            hold_area += area
    if cells == 0:
        fail(f"{path} holds no standard cells")
    return design, {"cells": cells, "cell_area": cell_area, "hold_cells": hold_cells, "hold_area": hold_area}


def main():
    parser = argparse.ArgumentParser(
        description="Hold repair cells as a share of standard cell area, by level and for the whole block. "
        "The first layout is the top; the others count once for each of their instances in it.")
    parser.add_argument("layouts", nargs="+", metavar="NAME=DEF", help="level and its DEF, the top first")
    parser.add_argument("--lef", action="append", type=Path, required=True, help="LEF file with cell sizes")
    parser.add_argument("--limit", type=float, default=6.0, help="highest share of cell area, percent")
    parser.add_argument("--out", type=Path, help="file for a copy of the table")
    options = parser.parse_args()

    masters, _ = read_lef(options.lef)
    results = []
    designs = []
    for name, path in layouts(options.layouts):
        design, figures = tally(name, path, masters)
        designs.append((name, design))
        results.append((name, path, figures))
    counts = copies(designs)
    block = {key: sum(counts[name] * figures[key] for name, _, figures in results)
             for key in ("cells", "cell_area", "hold_cells", "hold_area")}

    lines = [f"{'partition':<12} {'copies':>6} {'cells':>8} {'cell um2':>10} {'hold cells':>10} {'hold um2':>9} "
             f"{'share':>7}  limit {options.limit:.1f}%"]
    failed = []
    rows = [(name, counts[name], figures) for name, _, figures in results]
    if len(results) > 1:
        rows.append(("block", 1, block))
    for name, count, figures in rows:
        share = 100.0 * figures["hold_area"] / figures["cell_area"]
        verdict = "PASS" if share <= options.limit else "FAIL"
        if verdict == "FAIL":
            failed.append(name)
        lines.append(f"{name:<12} {count:>6} {figures['cells']:>8} {figures['cell_area']:>10.1f} "
                     f"{figures['hold_cells']:>10} {figures['hold_area']:>9.1f} {share:>6.2f}%  {verdict}")
    lines += [f"{name}: {path}" for name, path, _ in results]

    text = "\n".join(lines)
    print(text)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text + "\n")
    if failed:
        sys.exit(f"hold_tally: over {options.limit}% in {', '.join(failed)}")


if __name__ == "__main__":
    main()
