"""Feed points of the supply bumps on the top's M9 straps, written as sign-off's power sources."""

import argparse
import re
import sys


def straps(def_path, layer):
    """{net: [(x, y_low, y_high)]} of the vertical stripes on the layer, in um."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{def_path}: no units or no SPECIALNETS section")
    scale = float(units.group(1))
    found = {}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        net = block.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            if x1 != x2:
                continue
            found.setdefault(net, []).append((int(x1) / scale, int(y1) / scale, int(y2) / scale))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=30.0, help="bump pitch of each rail in both directions, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    found = straps(args.def_file, args.layer)
    lines = [f"# {args.layer} feed points every {args.pitch:g} um for each rail, from {args.def_file}"]
    for net in args.nets:
        stripes = sorted(found.get(net, []))
        if not stripes:
            print(f"bump_sources: no {args.layer} stripes of {net}", file=sys.stderr)
            return 1

        # Every strap of a rail that lies a whole pitch from the first one carries bumps.
        first_x = stripes[0][0]
        chosen = [stripe for stripe in stripes if abs((stripe[0] - first_x) / args.pitch - round((stripe[0] - first_x) / args.pitch)) < 1e-6]
        points = []
        for x, y_low, y_high in chosen:
            y = y_low + args.pitch / 2
            while y <= y_high:
                points.append((x, round(y, 3)))
                y += args.pitch
        text = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{text}]")
        print(f"{net}: {len(chosen)} straps, {len(points)} points", file=sys.stderr)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
