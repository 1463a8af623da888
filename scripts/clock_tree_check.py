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


def measure(clocks, schedule, limits, judged, lines):
    """Insertion delay, skew and scheduled offsets of one corner; returns the failures."""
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
            ok = skew <= limits.partition_skew
            lines.append(f"  {group:<12} {len(members):>7} pins, mean {means[group]:7.1f} ps, skew {skew:6.1f} ps, "
                         f"limit {limits.partition_skew:.0f}  {verdict(ok, f'{clock} skew in {group} {skew:.1f} ps')}")
            lines.append(f"    earliest {early} {members[early]:.1f}, latest {late} {members[late]:.1f}")
        skew, early, late = spread(free)
        ok = skew <= limits.block_skew
        lines.append(f"  {'block':<12} {len(free):>7} pins, skew {skew:6.1f} ps, limit {limits.block_skew:.0f}  "
                     f"{verdict(ok, f'{clock} skew across the block {skew:.1f} ps')}")
        lines.append(f"    earliest {early} {free[early]:.1f}, latest {late} {free[late]:.1f}")

        for pin, (pattern, planned) in sorted(scheduled.items()):
            group = partition_of(pin, limits.top)
            if group not in means:
                fail(f"{pin} is scheduled, and no unscheduled pin of {clock} in {group} gives it a reference")
            offset = arrivals[pin] - means[group]
            ok = abs(offset - planned) <= limits.offset_tolerance
            lines.append(f"  scheduled {pin}: arrival {arrivals[pin]:.1f} ps, offset {offset:+.1f}, planned {planned:+.1f}, tolerance "
                         f"{limits.offset_tolerance:.0f}  {verdict(ok, f'{pin} offset {offset:+.1f} ps, planned {planned:+.1f}')}")

    for pattern, pins in matched.items():
        if not pins and judged:
            failures.append(f"schedule entry {pattern} matches no clock pin")
            lines.append(f"schedule entry {pattern} matches no clock pin  FAIL")
    return failures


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
    parser.add_argument("--out", type=Path, help="file for a copy of the report")
    options = parser.parse_args()

    schedule = read_schedule(options.schedule)
    lines = [f"skew schedule {options.schedule}: {len(schedule) or 'no'} entries"]
    for pattern, offset, reason in schedule:
        lines.append(f"  {pattern} {offset:+.1f} ps: {reason}")
    lines += ["", f"judged: {options.arrivals}"]
    failures = measure(read_arrivals(options.arrivals), schedule, options, True, lines)
    for path in options.also:
        lines += ["", f"shown only: {path}"]
        measure(read_arrivals(path), schedule, options, False, lines)

    text = "\n".join(lines)
    print(text)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text + "\n")
    if failures:
        sys.exit("clock_tree_check: " + "; ".join(failures))


if __name__ == "__main__":
    main()
