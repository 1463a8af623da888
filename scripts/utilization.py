#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from layout_cells import copies, core_area, fail, layouts, read_def, read_lef


def synthesized(build, name, blocks):
    """Synthesized area of a level (cells and SRAMs) and its instances of each hardened block."""
    report = build / name / "synth_area.rpt"
    netlist = build / name / "synth.v"
    if not report.is_file():
        fail(f"{report} is missing")
    match = re.search(r"^area\s+([\d.]+)\s*$", report.read_text(), re.MULTILINE)
    if not match:
        fail(f"{report} has no area line")
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    text = netlist.read_text()
    instances = {block: len(re.findall(rf"^\s*{block}\s+\S+\s*\(", text, re.MULTILINE)) for block in blocks}
    return float(match.group(1)), instances


def placed(design, masters, blocks, path):
    """Area of every placed cell and SRAM outside fillers and hardened blocks, in um2."""
    area = 0.0
    for instance, master in design["components"]:
        if master not in masters:
            fail(f"{instance} in {path} is a {master}, which no LEF given defines")
        if masters[master]["class"].startswith("CORE SPACER") or master in blocks:
            continue
        area += masters[master]["area"]
    return area


def main():
    parser = argparse.ArgumentParser(
        description="Flat utilization: cells and SRAMs of every level over the top's core area, from synthesis "
        "(the starting figure) and from the layouts given. The first layout is the top.")
    parser.add_argument("layouts", nargs="+", metavar="NAME=DEF", help="level and its DEF, the top first")
    parser.add_argument("--build", type=Path, required=True, help="folder with each level's synthesis results")
    parser.add_argument("--lef", action="append", type=Path, required=True, help="LEF file with sizes and sites")
    parser.add_argument("--target", type=float, default=63.0, help="planned starting utilization, percent")
    parser.add_argument("--out", type=Path, help="file for a copy of the report")
    options = parser.parse_args()

    masters, sites = read_lef(options.lef)
    pairs = layouts(options.layouts)
    designs = [(name, read_def(path)) for name, path in pairs]
    names = [name for name, _ in pairs]
    top_name, top = designs[0]
    core, box = core_area(top, sites, pairs[0][1])
    layout_copies = copies(designs)

    lines = [f"top core {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um = {core:.1f} um2 ({pairs[0][1]})", ""]
    lines.append(f"{'level':<12} {'copies':>6} {'synthesized um2':>16} {'placed um2':>11}")
    start_total = 0.0
    placed_total = 0.0
    top_area, synth_copies = synthesized(options.build, top_name, names[1:])
    for (name, design), (_, path) in zip(designs, pairs):
        area = top_area if name == top_name else synthesized(options.build, name, [])[0]
        number = 1 if name == top_name else synth_copies[name]
        if name != top_name and number != layout_copies[name]:
            fail(f"{top_name} holds {number} {name} in synthesis and {layout_copies[name]} in {pairs[0][1]}")
        area_placed = placed(design, masters, names[1:], path)
        start_total += number * area
        placed_total += number * area_placed
        lines.append(f"{name:<12} {number:>6} {area:>16.1f} {area_placed:>11.1f}")
    start = 100.0 * start_total / core
    final = 100.0 * placed_total / core
    lines.append(f"{'block':<12} {'':>6} {start_total:>16.1f} {placed_total:>11.1f}")
    lines.append("")
    lines.append(f"starting utilization {start:.1f}% from synthesis, {start - options.target:+.1f} points "
                 f"from the planned {options.target:.0f}%")
    lines.append(f"placed utilization {final:.1f}% from the layouts given, scan, taps and repair included, for information")
    lines += [f"{name}: {path}" for name, path in pairs]

    text = "\n".join(lines)
    print(text)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text + "\n")


if __name__ == "__main__":
    main()
