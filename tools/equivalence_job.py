#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path


def remove_ports(text, top, ports):
    """The netlist with the given ports of the top module turned into plain wires."""
    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S | re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)(?:output|input|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"no declaration of port {port}")
    return text


def drop_unconnected(text):
    """The netlist without instances that connect nothing, such as taps and fillers, and their count."""
    return re.subn(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the netlist copy and the job file of one eqcheck run.")
    parser.add_argument("--work", type=Path, required=True, help="eqcheck's working folder, a real path")
    parser.add_argument("--run", required=True, help="folder of this run, below the working folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    options = parser.parse_args()

    work = options.work
    if work.resolve() != work.absolute():
        sys.exit(f"{work} passes through a symbolic link")
    run = work / options.run
    run.mkdir(parents=True, exist_ok=True)

    netlist = run / "netlist.v"
    text = options.netlist.read_text()
    text, dropped = drop_unconnected(remove_ports(text, options.top, options.remove_port))
    netlist.write_text(text)
    print(f"{dropped} instances that connect nothing left out of {netlist}")

    def inside(path):
        relative = os.path.relpath(Path(path).resolve(), work)
        if relative.startswith("..") or os.sep not in relative:
            sys.exit(f"{path} must lie in a folder below {work}")
        return relative

    reference = inside(options.reference)
    boxes = inside(str(options.reference) + ".boxes")
    constants = ", ".join(item.replace("=", ": ") for item in options.constant)
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([inside(netlist), boxes])}",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in options.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {quoted(options.clock)}",
    ]
    if len(options.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        f"hints: {quoted([inside(options.stages)])}",
        f"report_json: '{inside(run / 'report.json')}'",
        f"log_file: '{inside(run / 'eqcheck.log')}'",
        f"budget_wall_s: {options.budget}",
        f"threads: {options.threads}",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
