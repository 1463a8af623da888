#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from timing_report import report_paths

SIDES = {"setup": "setup.rpt", "hold": "hold.rpt"}


def fail(text):
    sys.exit(f"flat_timing: {text}")


def read_slack(path):
    """{side: (worst slack, total negative slack)} in ps."""
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(setup|hold) worst_slack (-?[\d.]+) tns (-?[\d.]+)", line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line}")
        figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(figures) != set(SIDES):
        fail(f"{path} lacks the {' or '.join(sorted(set(SIDES) - set(figures)))} figures")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Setup and hold of the flat block from the flat timing sessions, by mode and corner. "
        "Fails on negative slack; --margin above 0 shows a failure on a layout that meets timing.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the sessions' MODE.CORNER.* files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--paths", type=int, default=3, help="worst paths shown for each mode, corner and side")
    parser.add_argument("--margin", type=float, default=0.0, help="least slack that passes, ps")
    parser.add_argument("--out", type=Path, help="file for a copy of the report")
    options = parser.parse_args()

    lines = [f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)"]
    details = []
    failed = []
    for mode in options.modes:
        for corner in options.corners:
            prefix = options.dir / f"{mode}.{corner}"
            figures = read_slack(Path(f"{prefix}.slack"))
            (setup, setup_total), (hold, hold_total) = figures["setup"], figures["hold"]
            verdicts = []
            for side, (worst, _) in figures.items():
                if worst < options.margin:
                    failed.append(f"{side} {worst:.2f} ps in {mode} at {corner}")
                    verdicts.append(f"{side} FAIL")
            lines.append(f"{mode:<6} {corner:<6} {setup:>10.2f} {setup_total:>12.2f} {hold:>10.2f} {hold_total:>12.2f}  "
                         f"{', '.join(verdicts) or 'PASS'}")
            annotation = Path(f"{prefix}.parasitics.rpt")
            if not annotation.is_file():
                fail(f"{annotation} is missing")
            details.append(f"{mode} {corner} parasitics: {' '.join(annotation.read_text().split())}")
            for side, report in SIDES.items():
                details.append(f"{mode} {corner} {side}, worst paths ({prefix}.{report}):")
                for slack, start, end in report_paths(Path(f"{prefix}.{report}"), fail)[:options.paths]:
                    details.append(f"  {slack:9.2f}  {start} -> {end}")

    text = "\n".join(lines + [""] + details)
    print(text)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text + "\n")
    if failed:
        sys.exit("flat_timing: " + "; ".join(failed))


if __name__ == "__main__":
    main()
