#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

HELPER_SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
ARRIVAL_VARIABLE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+?)\]\s*$")
UNITS = re.compile(r"^#\s*UNITS\s+(\w+)\s+and\s+(\w+)\b")
FORBIDDEN = [
    (re.compile(r"/opt/"), "names a path under /opt"),
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"mean_arrival|clock_arrival|clock_tree_built"), "calls the sign-off helper"),
    (re.compile(r"\{\*\}"), "expands a variable into options"),
    (re.compile(r"\[\s*expr\b"), "computes a number"),
]


def fail(text):
    sys.exit(f"handoff_sdc: {text}")


def read_arrivals(path):
    """{clock: (reference pin, [(corner, ps), ...])} from the layout session's table."""
    if not path.is_file():
        fail(f"{path} is missing")
    arrivals = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 4 or len(fields) % 2:
            fail(f"unparsed line in {path}: {line}")
        clock, pin, rest = fields[0], fields[1], fields[2:]
        corners = [(rest[index], float(rest[index + 1])) for index in range(0, len(rest), 2)]
        arrivals[clock] = (pin, corners)
    if not arrivals:
        fail(f"{path} names no clock")
    return arrivals


def arrival_comment(clock, corners):
    figures = [f"{time:.1f} ps at {corner}" for corner, time in corners]
    listed = ", ".join(figures[:-1]) + " and " + figures[-1] if len(figures) > 1 else figures[0]
    text = (f"Budgets on {clock} count from its mean arrival at the registers of the routed tree: {listed}. "
            "The reference pin is the register whose arrival is nearest that mean at every corner.")
    return ["# " + line for line in textwrap.wrap(text, 108)]


def check(lines, source):
    """Every line must stand alone in a standard timer, and every variable must be set before it is read."""
    defined = set()
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, reason in FORBIDDEN:
            if pattern.search(line):
                fail(f"line {number} {reason}, which integration can't follow: {line.strip()}")
        for name in re.findall(r"\$(\w+)", re.sub(r"\{[^{}]*\}", "", line)):
            if name not in defined:
                fail(f"line {number} reads ${name}, which {source} does not set: {line.strip()}")
        match = re.match(r"^\s*set\s+(\w+)\s", line)
        if match:
            defined.add(match.group(1))


def main():
    parser = argparse.ArgumentParser(
        description="Hand-off constraints of one level and mode: the source SDC with each budget's clock and "
        "reference pin written out, clocks propagated, and nothing sourced.")
    parser.add_argument("--source", type=Path, required=True, help="the mode's SDC under constraints/")
    parser.add_argument("--arrivals", type=Path, required=True,
                        help="clock, reference pin and mean arrival by corner, tab-separated, one clock a line")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    arrivals = read_arrivals(options.arrivals)
    if not options.source.is_file():
        fail(f"{options.source} is missing")

    options_of = {}
    units_found = helper_found = False
    lines = []
    for line in options.source.read_text().splitlines():
        units = UNITS.match(line)
        if units and not units_found:
            lines.append(line)
            lines.append(f"set_units -time {units.group(1)} -capacitance {units.group(2)}")
            units_found = True
            continue
        if HELPER_SOURCE.match(line):
            lines.append("set_propagated_clock [all_clocks]")
            helper_found = True
            continue
        match = ARRIVAL_VARIABLE.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                fail(f"{options.arrivals} has no mean arrival of {clock}")
            pin, corners = arrivals[clock]
            options_of[variable] = f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"
            lines.extend(arrival_comment(clock, corners))
            continue
        for variable, words in options_of.items():
            line = line.replace("{*}$" + variable, words)
        lines.append(line)

    if not units_found:
        fail(f"{options.source} states no units in a '# UNITS' line")
    if not helper_found:
        fail(f"{options.source} does not source the sign-off helper, so its budgets were not written against the trees")
    unused = set(arrivals) - {words.split()[1] for words in options_of.values()}
    if unused:
        fail(f"{options.source} places no budget against {', '.join(sorted(unused))}")
    check(lines, options.source)

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
