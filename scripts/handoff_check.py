#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from timing_report import report_paths

CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = ("setup", "hold")
READINGS = ("top", "flat")


def fail(text):
    sys.exit(f"handoff_check: {text}")


def read_slack(path):
    """{(side, reading): least slack in ps} from a timing session's summary, where the reading is 'top' (the
    paths that sign-off times at the top) or 'flat' (every path)."""
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(setup|hold) (top|flat) (-?[\d.]+)", line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line}")
        figures[match.group(1), match.group(2)] = float(match.group(3))
    if set(figures) != {(side, reading) for side in SIDES for reading in READINGS}:
        fail(f"{path} lacks a figure of each side and reading")
    return figures


def worst_path(paths, scale):
    """(slack in ps, startpoint, endpoint) of the worst path of report_checks reports in ps or ns."""
    found = []
    for path in paths:
        found.extend(report_paths(path, fail, scale))
    if not found:
        fail(f"no path in {', '.join(str(path) for path in paths)}")
    return min(found, key=lambda found_path: found_path[0])


def timer_warnings(log):
    """Lines of the session log where the timer refused or questioned a line of the constraints."""
    if not log.is_file():
        fail(f"{log} is missing")
    return [line for line in log.read_text().splitlines()
            if re.match(r"(Warning|Error)\b", line) and ".sdc" in line]


def level(pin):
    """The block instance that holds a pin, or '' for the top, whose instances have no '/' in their names."""
    return pin.split("/", 1)[0] if pin.count("/") > 1 else ""


def annotation(path):
    """(loaded drivers without parasitics, partly annotated drivers on nets that cross a block's boundary,
    of those the ones that also miss a load of their own level, partly annotated drivers on other nets)."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    loaded = re.search(r"^loaded unannotated drivers: (\d+)$", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    if not loaded or not partial:
        fail(f"{path} has no annotation counts")
    missing = {}
    driver = None
    section = text[partial.end():loaded.start()]
    for line in section.splitlines():
        if line.startswith("  "):
            missing[driver].append(line.strip())
        elif line.startswith(" "):
            driver = line.strip()
            missing[driver] = []
    if len(missing) != int(partial.group(1)):
        fail(f"{path} counts {partial.group(1)} partly annotated drivers and lists {len(missing)}")
    crossing = [driver for driver, loads in missing.items() if any(level(load) != level(driver) for load in loads)]
    own_level = [driver for driver in crossing if any(level(load) == level(driver) for load in missing[driver])]
    other = [driver for driver in missing if driver not in set(crossing)]
    return int(loaded.group(1)), crossing, own_level, other


def main():
    parser = argparse.ArgumentParser(
        description="Setup at SS and hold at FF of the top as a standard timer reads it from the hand-off, on the "
        "paths that sign-off times at the top (those across a channel's pins and those of the top's own logic), set "
        "beside sign-off's figures; the flat reading of every path is shown, not judged. Fails where the timer questioned the constraints, where a loaded driver lacks parasitics "
        "or a net inside one level lacks some, where the channel's layout view differs from the one that the top was "
        "built on, or where a figure differs from sign-off's by more than --tolerance.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the timing sessions' files")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder of the top")
    parser.add_argument("--views", type=Path, required=True, help="the hand-off's channel views")
    parser.add_argument("--built-on", type=Path, required=True, help="the channel views that the top was built on")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance", type=float, default=10.0, help="largest difference from sign-off that passes, ps")
    parser.add_argument("--out", type=Path)
    options = parser.parse_args()

    report = options.signoff / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    signoff = json.loads(report.read_text()).get("figures", {})

    failed = []
    notes = []
    lines = [f"{'mode':<6} {'check':<6} {'corner':<6} {'hand-off':>9} {'sign-off':>9} {'difference':>10} {'flat':>9}  (ps)"]
    details = []
    for mode in options.modes:
        for corner, code in CORNERS.items():
            prefix = options.dir / f"{mode}.{corner}"
            figures = read_slack(Path(f"{prefix}.slack"))
            for side in SIDES:
                key = f"{side}_slack_{mode}_{code}_ns"
                if key not in signoff:
                    fail(f"{report} has no {key}")
                ours = figures[side, "top"]
                theirs = signoff[key] * 1000.0
                difference = ours - theirs
                judged = (side, code) in {("setup", "SS"), ("hold", "FF")}
                verdict = "" if judged else "  (not judged)"
                if judged and abs(difference) > options.tolerance:
                    verdict = "  over the tolerance"
                    failed.append(f"{side} in {mode} at {code} differs from sign-off's by {difference:+.1f} ps")
                lines.append(f"{mode:<6} {side:<6} {code:<6} {ours:>9.1f} {theirs:>9.1f} {difference:>+10.1f} "
                             f"{figures[side, 'flat']:>9.1f}{verdict}")
                slack, start, end = worst_path([Path(f"{prefix}.{side}.crossing.rpt"), Path(f"{prefix}.{side}.own.rpt")], 1.0)
                if abs(slack - ours) > 0.01:
                    fail(f"the worst path of {prefix}.{side}.crossing.rpt and .own.rpt reads {slack} ps, the summary {ours}")
                flat_slack, flat_start, flat_end = worst_path([Path(f"{prefix}.{side}.rpt")], 1.0)
                signoff_slack, signoff_start, signoff_end = worst_path(
                    [options.signoff / "timing" / mode / code / f"{side}.rpt"], 1000.0)
                details.append(f"{mode} {side} {code}, hand-off {slack:.1f} ps: {start} -> {end}")
                details.append(f"{mode} {side} {code}, sign-off {signoff_slack:.1f} ps: {signoff_start} -> {signoff_end}")
                details.append(f"{mode} {side} {code}, flat {flat_slack:.1f} ps: {flat_start} -> {flat_end}")

            for line in timer_warnings(options.dir / "logs" / f"timing_{mode}.{corner}.log"):
                failed.append(f"the timer questioned the constraints in {mode} at {code}: {line}")
            loaded, crossing, own_level, other = annotation(Path(f"{prefix}.parasitics.rpt"))
            notes.append(f"{mode} {code}: {loaded} loaded drivers without parasitics, {len(crossing)} partly annotated "
                         f"on nets across a block's boundary ({len(own_level)} of them also missing a load of "
                         f"their own level, first {own_level[0] if own_level else 'none'}), {len(other)} on other nets")
            if loaded or other:
                failed.append(f"{loaded} loaded drivers without parasitics and {len(other)} partly annotated drivers "
                              f"on nets inside one level in {mode} at {code}")
            check_setup = Path(f"{prefix}.check_setup.rpt")
            if not check_setup.is_file():
                fail(f"{check_setup} is missing")
            warnings = [line for line in check_setup.read_text().splitlines() if line.startswith("Warning")]
            notes.append(f"{mode} {code} check_setup: {'; '.join(warnings) or 'clean'}")

    # The layout view must be the one that the top was placed against; timing views can differ with extraction.
    for name in ["crd_channel.lef", "crd_channel.slow.lib", "crd_channel.typical.lib", "crd_channel.fast.lib"]:
        ours, theirs = options.views / name, options.built_on / name
        if not ours.is_file() or not theirs.is_file():
            fail(f"{ours} or {theirs} is missing")
        same = ours.read_bytes() == theirs.read_bytes()
        notes.append(f"{name}: {'the same as' if same else 'differs from'} the view that the top was built on")
        if not same and name.endswith(".lef"):
            failed.append(f"the hand-off's {name} differs from {theirs}, on which the top was built")

    text = "\n".join(lines + [""] + details + [""] + notes)
    print(text)
    if options.out:
        options.out.write_text(text + "\n")
    if failed:
        sys.exit("handoff_check: " + "; ".join(failed))


if __name__ == "__main__":
    main()
