#!/usr/bin/env python3
import argparse
import csv
import sys
from fnmatch import fnmatchcase
from pathlib import Path

SCHEDULE_COLUMNS = ["pin", "offset_ps", "reason"]


def fail(text):
    sys.exit(f"clock_tree_check: {text}")


def read_arrivals(path):
    """{clock: {pin: arrival}}, midway between early and late, in ps."""
    if not path.is_file():
        fail(f"arrival dump {path} is missing")
    clocks = {}
    with path.open() as stream:
        header = stream.readline().split()
        if header != ["pin", "clock", "early", "late"]:
            fail(f"{path} does not begin with the line 'pin clock early late'")
        for number, line in enumerate(stream, 2):
            words = line.split()
            try:
                pin, clock, early, late = words
                arrival = (float(early) + float(late)) / 2.0
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            clocks.setdefault(clock, {})[pin] = arrival
    if not clocks:
        fail(f"{path} holds no arrivals")
    return clocks


def read_schedule(path):
    if not path.is_file():
        fail(f"skew schedule {path} is missing")
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != SCHEDULE_COLUMNS:
            fail(f"{path} must have the columns {','.join(SCHEDULE_COLUMNS)}")
        entries = []
        for row in reader:
            try:
                offset = float(row["offset_ps"])
            except (TypeError, ValueError):
                fail(f"unparsed offset in {path}: {row}")
            if not row["pin"] or not (row["reason"] or "").strip():
                fail(f"an entry of {path} lacks its pin or its reason: {row}")
            entries.append((row["pin"], offset, row["reason"].strip()))
    return entries


def partition_of(pin, top):
    """Instance of the top that holds the pin, or the top itself."""
    parts = pin.split("/")
    return parts[0] if len(parts) > 2 else top


def spread(arrivals):
    early = min(arrivals, key=arrivals.get)
    late = max(arrivals, key=arrivals.get)
    return arrivals[late] - arrivals[early], early, late


def measure(clocks, schedule, limits, judged, lines, figures):
    """Insertion delay, skew and scheduled offsets of one corner; returns the failures and fills figures."""
    failures = []
    matched = {pattern: [] for pattern, _, _ in schedule}

    def verdict(ok, text):
        if judged and not ok:
            failures.append(text)
        if judged:
            return "PASS" if ok else "FAIL"
        return "within" if ok else "over"

    for clock, arrivals in sorted(clocks.items()):
        scheduled = {}
        for pin in arrivals:
            # The schedule names pins inside the partition that it was made for, so a pin of a partition
            # instance at the top matches it by its name within that instance too.
            names = [pin] + ([pin.split("/", 1)[1]] if pin.count("/") > 1 else [])
            for pattern, offset, _ in schedule:
                if any(fnmatchcase(name, pattern) for name in names):
                    scheduled[pin] = (pattern, offset)
                    matched[pattern].append(pin)
                    break
        free = {pin: time for pin, time in arrivals.items() if pin not in scheduled}
        if not free:
            fail(f"every pin of {clock} is scheduled")

        latest = max(arrivals, key=arrivals.get)
        ok = arrivals[latest] <= limits.latency
        found = figures[clock] = {"pins": len(arrivals), "low": min(arrivals.values()), "high": arrivals[latest],
                                  "groups": {}, "scheduled": {}}
        lines.append(f"{clock}: {len(arrivals)} clock pins, {len(scheduled)} scheduled")
        lines.append(f"  insertion delay {min(arrivals.values()):.1f} to {arrivals[latest]:.1f} ps, limit "
                     f"{limits.latency:.0f}  {verdict(ok, f'{clock} insertion delay {arrivals[latest]:.1f} ps')}")
        lines.append(f"    latest {latest}")

        groups = {}
        for pin, time in free.items():
            groups.setdefault(partition_of(pin, limits.top), {})[pin] = time
        means = {}
        for group, members in sorted(groups.items()):
            skew, early, late = spread(members)
            means[group] = sum(members.values()) / len(members)
            every = [time for pin, time in arrivals.items() if partition_of(pin, limits.top) == group]
            found["groups"][group] = {"pins": len(every), "low": min(every), "high": max(every), "skew": skew}
            ok = skew <= limits.partition_skew
            lines.append(f"  {group:<12} {len(members):>7} pins, mean {means[group]:7.1f} ps, skew {skew:6.1f} ps, "
                         f"limit {limits.partition_skew:.0f}  {verdict(ok, f'{clock} skew in {group} {skew:.1f} ps')}")
            lines.append(f"    earliest {early} {members[early]:.1f}, latest {late} {members[late]:.1f}")
        skew, early, late = spread(free)
        ok = skew <= limits.block_skew
        found["skew"] = skew
        lines.append(f"  {'block':<12} {len(free):>7} pins, skew {skew:6.1f} ps, limit {limits.block_skew:.0f}  "
                     f"{verdict(ok, f'{clock} skew across the block {skew:.1f} ps')}")
        lines.append(f"    earliest {early} {free[early]:.1f}, latest {late} {free[late]:.1f}")

        for pin, (pattern, planned) in sorted(scheduled.items()):
            group = partition_of(pin, limits.top)
            if group not in means:
                fail(f"{pin} is scheduled, and no unscheduled pin of {clock} in {group} gives it a reference")
            offset = arrivals[pin] - means[group]
            ok = abs(offset - planned) <= limits.offset_tolerance
            found["scheduled"][pin] = {"pattern": pattern, "planned": planned, "arrival": arrivals[pin],
                                       "offset": offset}
            lines.append(f"  scheduled {pin}: arrival {arrivals[pin]:.1f} ps, offset {offset:+.1f}, planned {planned:+.1f}, tolerance "
                         f"{limits.offset_tolerance:.0f}  {verdict(ok, f'{pin} offset {offset:+.1f} ps, planned {planned:+.1f}')}")

        # The top's constraints count port budgets from the mean of its own registers, SRAMs left out.
        own = [time for pin, time in arrivals.items()
               if pin.count("/") == 1 and pin.rsplit("/", 1)[1] == limits.register_pin]
        found["registers"] = (len(own), sum(own) / len(own) if own else None)

    for pattern, pins in matched.items():
        if not pins and judged:
            failures.append(f"schedule entry {pattern} matches no clock pin")
            lines.append(f"schedule entry {pattern} matches no clock pin  FAIL")
    return failures


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return [rule, lines[0], rule] + lines[1:] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def write_table(path, options, schedule, corners):
    """The schedule, insertion delay and skew, and the top's register means as a document section."""
    names = [name for name, _ in corners]
    judged_name, judged = corners[0]
    lines = [f"Generated by scripts/clock_tree_check.py from the arrival dumps and the skew schedule of "
             f"{options.run}. Do not edit.", ""]
    lines += heading("Clock schedule", "=")
    lines += [f"Clock arrivals are read at every register and SRAM clock pin of the routed block in the flat "
              f"timing sessions of the functional mode, midway between early and late. {judged_name} is "
              f"judged against the limits, and {' and '.join(names[1:]) or 'no other corner'} is shown beside it.",
              ""]

    # SCHEDULED OFFSETS
    lines += heading("Scheduled offsets", "-")
    lines += [f"A scheduled offset counts from the mean arrival of the unscheduled clock pins of its clock in the "
              f"same partition instance, SRAM pins included. It must land within "
              f"{options.offset_tolerance:.0f} ps of plan at {judged_name}.", ""]
    lines += table(["Pin pattern", "Planned (ps)", "Reason"],
                   [[f"``{pattern}``", f"{offset:+.1f}", reason] for pattern, offset, reason in schedule])
    header = ["Clock pin", "Planned (ps)"]
    for name in names:
        header += [f"{name} arrival (ps)", f"{name} offset (ps)", f"{name} error (ps)"]
        if name == judged_name:
            header.append(f"{name} result")
    rows = []
    outside = {name: 0 for name in names[1:]}
    for clock in sorted(judged):
        for pin, entry in sorted(judged[clock]["scheduled"].items()):
            row = [f"``{pin}``", f"{entry['planned']:+.1f}"]
            for name, figures in corners:
                measured = figures.get(clock, {}).get("scheduled", {}).get(pin)
                if measured is None:
                    row += ["none", "", ""]
                    continue
                error = measured["offset"] - measured["planned"]
                row += [f"{measured['arrival']:.1f}", f"{measured['offset']:+.1f}", f"{error:+.1f}"]
                ok = abs(error) <= options.offset_tolerance
                if name == judged_name:
                    row.append("pass" if ok else "fail")
                elif not ok:
                    outside[name] += 1
            rows.append(row)
    if rows:
        lines += table(header, rows)
    else:
        lines += ["No clock pin matches the schedule.", ""]
    for name, count in outside.items():
        if count:
            lines += [f"At {name}, {count} of {len(rows)} scheduled pins lie more than "
                      f"{options.offset_tolerance:.0f} ps from plan. That corner is shown, not judged.", ""]

    # INSERTION DELAY AND SKEW
    lines += heading("Insertion delay and skew", "-")
    lines += [f"Insertion delay runs from the earliest to the latest clock pin of a partition instance, and is "
              f"limited to {options.latency:.0f} ps. Skew leaves out the scheduled pins and is limited to "
              f"{options.partition_skew:.0f} ps within a partition instance and {options.block_skew:.0f} ps "
              f"across the block. The row {options.top} holds the top's own logic outside the channel "
              f"instances.", ""]
    for clock in sorted(judged):
        lines += heading(clock, "~")
        header = ["Instance", "Pins"]
        for name in names:
            header += [f"{name} insertion (ps)", f"{name} skew (ps)"]
            if name == judged_name:
                header.append(f"{name} result")
        rows = []
        for group in sorted(judged[clock]["groups"], key=lambda group: (group != options.top, group)):
            row = [group, judged[clock]["groups"][group]["pins"]]
            for name, figures in corners:
                found = figures.get(clock, {}).get("groups", {}).get(group)
                if found is None:
                    row += ["none", ""] + (["fail"] if name == judged_name else [])
                    continue
                row += [f"{found['low']:.1f} .. {found['high']:.1f}", f"{found['skew']:.1f}"]
                if name == judged_name:
                    ok = found["high"] <= options.latency and found["skew"] <= options.partition_skew
                    row.append("pass" if ok else "fail")
            rows.append(row)
        row = ["block", judged[clock]["pins"]]
        for name, figures in corners:
            found = figures.get(clock)
            if found is None:
                row += ["none", ""] + (["fail"] if name == judged_name else [])
                continue
            row += [f"{found['low']:.1f} .. {found['high']:.1f}", f"{found['skew']:.1f}"]
            if name == judged_name:
                ok = found["high"] <= options.latency and found["skew"] <= options.block_skew
                row.append("pass" if ok else "fail")
        rows.append(row)
        lines += table(header, rows)

    # PORT BUDGET REFERENCE
    lines += heading("Reference of the port budgets", "-")
    lines += [f"The top's constraints resolve every port budget against the mean clock arrival at the top's own "
              f"registers, so the pins inside the channel instances and the SRAM clock pins are left out of this "
              f"mean. Here it is measured in the flat timing sessions.", ""]
    header = ["Clock", "Registers"] + [f"{name} mean (ps)" for name in names]
    rows = []
    for clock in sorted(judged):
        row = [clock, judged[clock]["registers"][0]]
        for name, figures in corners:
            _, mean = figures.get(clock, {}).get("registers", (0, None))
            if mean is None:
                fail(f"no register of {options.top} is clocked by {clock} at {name}")
            row.append(f"{mean:.1f}")
        rows.append(row)
    lines += table(header, rows)

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Clock insertion delay, skew by partition and across the block, and scheduled offsets, from "
        "the flat timing session's dump of register and SRAM clock pin arrivals (midway between early and late). "
        "A scheduled offset counts from the mean arrival of the other pins of its clock in its partition. "
        "A doctored copy of the dump with one pin moved shows a failure.")
    parser.add_argument("--arrivals", type=Path, required=True, help="dump of the judged corner")
    parser.add_argument("--also", type=Path, action="append", default=[], help="dump of a corner shown only")
    parser.add_argument("--schedule", type=Path, required=True, help="skew schedule, CSV")
    parser.add_argument("--latency", type=float, default=650.0, help="highest insertion delay, ps")
    parser.add_argument("--partition-skew", type=float, default=60.0, help="highest skew inside a partition, ps")
    parser.add_argument("--block-skew", type=float, default=120.0, help="highest skew across the block, ps")
    parser.add_argument("--offset-tolerance", type=float, default=20.0, help="scheduled offset against plan, ps")
    parser.add_argument("--top", default="jamun_crd", help="name for the top's own logic")
    parser.add_argument("--register-pin", default="CLK", help="clock pin name of the registers")
    parser.add_argument("--out", type=Path, help="file for a copy of the report")
    parser.add_argument("--table", type=Path, help="file for the figures as a reStructuredText section")
    parser.add_argument("--run", help="run that made the dumps, named in the section")
    parser.add_argument("--corners", default="SS,FF", help="names of the judged corner and each shown one")
    options = parser.parse_args()
    corner_names = options.corners.split(",")
    if options.table and not options.run:
        fail("--table needs --run to name the run")
    if options.table and len(corner_names) != 1 + len(options.also):
        fail(f"--corners names {len(corner_names)} corners for {1 + len(options.also)} dumps")

    schedule = read_schedule(options.schedule)
    lines = [f"skew schedule {options.schedule}: {len(schedule) or 'no'} entries"]
    for pattern, offset, reason in schedule:
        lines.append(f"  {pattern} {offset:+.1f} ps: {reason}")
    lines += ["", f"judged: {options.arrivals}"]
    corners = [(corner_names[0], {})]
    failures = measure(read_arrivals(options.arrivals), schedule, options, True, lines, corners[0][1])
    for name, path in zip(corner_names[1:] + [None] * len(options.also), options.also):
        lines += ["", f"shown only: {path}"]
        corners.append((name, {}))
        measure(read_arrivals(path), schedule, options, False, lines, corners[-1][1])

    text = "\n".join(lines)
    print(text)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text + "\n")
    if options.table:
        write_table(options.table, options, schedule, corners)
    if failures:
        sys.exit("clock_tree_check: " + "; ".join(failures))


if __name__ == "__main__":
    main()
