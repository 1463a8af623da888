#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL_LINE = re.compile(r"^(\s+)(\w+)_ASAP7_75t_(L|SL|R)(\s)")
MODULE = re.compile(r"^module\s+(\w+)\s*\(", re.MULTILINE)
SCAN_FLOP = re.compile(r"^\s+SDFH\w+\s", re.MULTILINE)
LOCKUP = re.compile(r"^\s+DLL\w+\s+scan_lockup_", re.MULTILINE)
CHANNEL_INSTANCE = re.compile(r"^\s+crd_channel\s+(\S+)\s*\(", re.MULTILINE)
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
CHANNEL_CHAINS = 4


class ScanError(Exception):
    pass


def read_record(path):
    """The stitch stage's chains, as (scan_in bit, scan_out bit, flops), and its lockup latch count."""
    if not path.is_file():
        raise ScanError(f"{path}: no chain record")
    count = None
    lockups = None
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[0] == "chains" and words[1].isdigit():
            count = int(words[1])
        elif len(words) == 2 and words[0] == "lockups" and words[1].isdigit():
            lockups = int(words[1])
        elif len(words) == 8 and words[0] == "chain" and words[4] == "flops" and words[6] == "last":
            scan_in = PORT_BIT.match(words[2])
            scan_out = PORT_BIT.match(words[3])
            if not (words[1].isdigit() and words[5].isdigit() and scan_in and scan_out
                    and scan_in.group(1) == "scan_in" and scan_out.group(1) == "scan_out"):
                raise ScanError(f"{path}:{number}: unparsed line: {line}")
            chains[int(words[1])] = (int(scan_in.group(2)), int(scan_out.group(2)), int(words[5]))
        else:
            raise ScanError(f"{path}:{number}: unparsed line: {line}")
    if count is None or lockups is None or sorted(chains) != list(range(count)):
        raise ScanError(f"{path}: states {count} chains and {lockups} lockup latches, lists chains {sorted(chains)}")
    return [chains[index] for index in range(count)], lockups


def copy_netlist(source, target, modelled):
    """Copy a netlist with every cell on its RVT model, unless the project models the cell itself.

    The kit's Verilog covers the RVT cells only, and a cell's logic does not depend on its threshold."""
    if not source.is_file():
        raise ScanError(f"{source}: no netlist")
    text = source.read_text()
    lines = []
    for line in text.splitlines(keepends=True):
        match = CELL_LINE.match(line)
        if match and f"{match.group(2)}_ASAP7_75t_{match.group(3)}" not in modelled:
            line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_R{match.group(4)}{line[match.end():]}"
        lines.append(line)
    target.write_text("".join(lines))

    starts = [(match.group(1), match.start()) for match in MODULE.finditer(text)]
    modules = {}
    for position, (name, start) in enumerate(starts):
        end = starts[position + 1][1] if position + 1 < len(starts) else len(text)
        modules[name] = text[start:end]
    return modules


def check_record(name, modules, record):
    """The level must hold exactly the scan flops and lockup latches that its chain record states."""
    if name not in modules:
        raise ScanError(f"no module {name}")
    chains, lockups = record
    flops = len(SCAN_FLOP.findall(modules[name]))
    stated = sum(chain[2] for chain in chains)
    if flops != stated:
        raise ScanError(f"{name} holds {flops} scan flops, its chain record states {stated}")
    latches = len(LOCKUP.findall(modules[name]))
    if latches != lockups:
        raise ScanError(f"{name} holds {latches} lockup latches, its chain record states {lockups}")


def port_width(module_text, port):
    match = re.search(rf"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?{port}\s*;", module_text, re.MULTILINE)
    if not match:
        raise ScanError(f"port {port} is not declared")
    if match.group(2) is None:
        return 1
    return abs(int(match.group(3)) - int(match.group(4))) + 1


def prepare(args):
    args.out.mkdir(parents=True, exist_ok=True)
    root = Path(__file__).resolve().parent.parent
    models = sorted((root / "models").glob("*.sv"))
    modelled = {path.stem for path in models}

    # NETLISTS AND CHAIN RECORDS
    netlists = [args.out / "netlist.v"]
    modules = copy_netlist(args.netlist, netlists[0], modelled)
    record = read_record(args.chains)
    check_record(args.level, modules, record)
    chains = list(record[0])
    if args.level == "jamun_crd":
        if args.channel_netlist is None or args.channel_chains is None:
            raise ScanError("the top needs the channel's netlist and chain record")
        netlists.append(args.out / "channel.v")
        channel_modules = copy_netlist(args.channel_netlist, netlists[1], modelled)
        channel_record = read_record(args.channel_chains)
        check_record("crd_channel", channel_modules, channel_record)
        if len(channel_record[0]) != CHANNEL_CHAINS:
            raise ScanError(f"the channel states {len(channel_record[0])} chains, not {CHANNEL_CHAINS}")

        # Channel k carries scan_in[4k+3:4k] and scan_out[4k+3:4k], in instance name order
        # (u_channel0 to u_channel3), as the top's RTL connects them.
        for position, _ in enumerate(sorted(CHANNEL_INSTANCE.findall(modules[args.level]))):
            offset = position * CHANNEL_CHAINS
            chains += [(offset + scan_in, offset + scan_out, flops) for scan_in, scan_out, flops in channel_record[0]]

    # CHAIN TABLE
    # The scan flop has QN only, so a chain inverts once per flop. Buffers and lockup latches keep the polarity.
    width = port_width(modules[args.level], "scan_in")
    if port_width(modules[args.level], "scan_out") != width:
        raise ScanError("scan_in and scan_out differ in width")
    chains.sort()
    if [chain[0] for chain in chains] != list(range(width)) or sorted(chain[1] for chain in chains) != list(range(width)):
        raise ScanError(f"the chain records do not cover scan_in[{width - 1}:0] and scan_out[{width - 1}:0] once each")
    with open(args.out / "chains.txt", "w") as table:
        for scan_in, scan_out, flops in chains:
            table.write(f"{scan_in} {scan_out} {flops} {flops % 2}\n")

    # FILE LIST
    stdcell = args.platform / "verilog" / "stdcell"
    cells = sorted(stdcell.glob("asap7sc7p5t_*.v"))
    if not cells:
        raise ScanError(f"{stdcell}: no cell models")
    files = cells + [stdcell / "empty.v"] + models + netlists + [root / "tb" / "scan" / "scan_tb.sv"]
    with open(args.out / "files.f", "w") as listing:
        listing.write(f"+define+SCAN_TOP={args.level}\n")
        listing.write(f"+define+SCAN_CHAINS={width}\n")
        for path in files:
            listing.write(f"{path.resolve()}\n")

    lengths = ", ".join(str(chain[2]) for chain in chains)
    print(f"scan prepare: {args.level}, {width} chains of {lengths} flops")


def main():
    parser = argparse.ArgumentParser(description="Copy a level's netlist and write the chain table for the scan shift bench.")
    parser.add_argument("--level", required=True, choices=["crd_channel", "jamun_crd"])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="the stitch stage's chain record")
    parser.add_argument("--channel-netlist", type=Path, help="for the top: the channel's netlist")
    parser.add_argument("--channel-chains", type=Path, help="for the top: the channel's chain record")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        prepare(args)
    except (ScanError, OSError) as error:
        print(f"scan prepare: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
