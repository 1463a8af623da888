#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_cells import PHYSICAL_CLASSES, copies, fail, layouts, read_def, read_lef

THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVORS = ("L", "R", "SL")


def count(path, masters):
    design = read_def(path)
    counts = dict.fromkeys(FLAVORS, 0)
    for instance, master in design["components"]:
        if master not in masters:
            fail(f"{instance} in {path} is a {master}, which no LEF given defines")
        cell_class = masters[master]["class"]
        if cell_class.startswith(PHYSICAL_CLASSES) or cell_class.startswith("BLOCK"):
            continue
        match = THRESHOLD.search(master)
        if not match:
            fail(f"{instance} in {path} is a {master}, whose threshold voltage is not known")
        counts[match.group(1)] += 1
    if not sum(counts.values()):
        fail(f"{path} holds no standard cells")
    return design, counts


def main():
    parser = argparse.ArgumentParser(
        description="SLVT share of standard cells, by level and for the whole block. The first layout is the "
        "top; the others count once for each of their instances in it.")
    parser.add_argument("layouts", nargs="+", metavar="NAME=DEF", help="level and its DEF, the top first")
    parser.add_argument("--lef", action="append", type=Path, required=True, help="LEF file with cell classes")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share of cells, percent")
    parser.add_argument("--out", type=Path, help="file for a copy of the table")
    options = parser.parse_args()

    masters, _ = read_lef(options.lef)
    results = []
    designs = []
    for name, path in layouts(options.layouts):
        design, counts = count(path, masters)
        designs.append((name, design))
        results.append((name, path, counts))
    copies_of = copies(designs)
    rows = [(name, copies_of[name], counts) for name, _, counts in results]
    if len(results) > 1:
        rows.append(("block", 1, {flavor: sum(copies_of[name] * counts[flavor] for name, _, counts in results)
                                  for flavor in FLAVORS}))

    lines = [f"{'level':<12} {'copies':>6} {'cells':>8} {'LVT':>7} {'RVT':>7} {'SLVT':>7}  limit {options.limit:.1f}% SLVT"]
    failed = []
    for name, number, counts in rows:
        total = sum(counts.values())
        shares = {flavor: 100.0 * counts[flavor] / total for flavor in FLAVORS}
        verdict = "PASS" if shares["SL"] <= options.limit else "FAIL"
        if verdict == "FAIL":
            failed.append(name)
        lines.append(f"{name:<12} {number:>6} {total:>8} {shares['L']:>6.1f}% {shares['R']:>6.1f}% "
                     f"{shares['SL']:>6.1f}%  {verdict}")
    lines += [f"{name}: {path}" for name, path, _ in results]

    text = "\n".join(lines)
    print(text)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text + "\n")
    if failed:
        sys.exit(f"vt_share: SLVT over {options.limit}% of cells in {', '.join(failed)}")


if __name__ == "__main__":
    main()
