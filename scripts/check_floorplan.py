#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# FLOORPLAN TARGETS
FLAT_UTILIZATION = (0.60, 0.66)         # all cells and SRAMs of both levels over the top's core, at 63%
# Synthesized cells and SRAMs over each level's own area, 5 points above the specification's split of the 63%
# flat figure: channels at 70% and the top's strips at 50% (the synthesized top is twice the first estimate).
REGION_UTILIZATION = {"crd_channel": 0.75, "jamun_crd": 0.55}
ORIENTATIONS = {"N", "FN"}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync_q\W*0\W")
CHAIN_BALANCE = 0.01                    # longest chain over the mean, less one

# Ports by edge, first match wins
CHANNEL_EDGES = [
    (r"st_", "west"),
    (r"(eg_|alloc_|free_)", "east"),
    (r"(dn_out|up_in|ring_out)", "south"),
    (r".", "north"),
]
TOP_EDGES = [
    (r"cpl\d", "west"),
    (r"(rq|wr)\d", "east"),
    (r".", "north"),
]
# North pins whose south partner shares the x and the layer
CHANNEL_PAIRS = [(r"dn_in(\d)_", r"dn_out\1_"), (r"up_out(\d)_", r"up_in\1_"), (r"ring_in_", r"ring_out_")]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, level, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {level} {name}: {detail}")
        if not ok:
            self.failures += 1


# READERS
def read_settings(*paths):
    """Plain `set name value` lines of the flow's Tcl settings."""
    settings = {}
    for path in paths:
        for line in path.read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match[1]] = match[2].strip("{}")
    return settings


def read_lef(paths):
    """Size, class and pin directions of each macro."""
    macros = {}
    for path in paths:
        name, pin = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and signal nets of a placed DEF."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "units": 1000}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(design, statement)
            elif section == "PINS":
                read_pin(design, statement)
            elif section == "NETS":
                read_net(design, statement)
            statement = []
    return design


def read_component(design, words):
    name, master = unescape(words[1]), words[2]
    place = None
    for status in ("PLACED", "FIXED", "FIRM"):
        if status in words:
            at = words.index(status)
            place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
    design["components"][name] = {"master": master, "place": place}


def read_pin(design, words):
    name = unescape(words[1])
    if "SPECIAL" in words:
        return
    layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
    place = None
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            place = (int(words[at + 2]), int(words[at + 3]))
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    design["pins"][name] = {"layer": layer, "place": place, "direction": direction,
                            "net": unescape(words[words.index("NET") + 1])}


def read_net(design, words):
    name = unescape(words[1])
    connections = []
    at = 2
    while at < len(words) and words[at] == "(":
        connections.append((unescape(words[at + 1]), words[at + 2]))
        at += 4
    design["nets"][name] = connections


# CHECKS
def edge_of(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def layer_number(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d", layer) else 99


def check_layers(report, level, settings, design, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    if not top_layer:
        report.check(False, level, "routing layers", "the limits give no routing top_layer")
        return
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    report.check(signal_top == top_layer, level, "routing layers",
                 f"signals up to {signal_top}, the limit is {top_layer}")
    report.check(layer_number(clock_top) <= layer_number(top_layer), level, "clock layers",
                 f"clocks up to {clock_top}, the limit is {top_layer}")
    high = sorted({pin["layer"] for pin in design["pins"].values() if layer_number(pin["layer"]) > layer_number(top_layer)})
    report.check(not high, level, "pin layers", f"pins above {top_layer}: {high}" if high else f"all at or below {top_layer}")


def check_pins(report, level, settings, design):
    rules = CHANNEL_EDGES if level == "crd_channel" else TOP_EDGES
    horizontal = settings["pin_layers_horizontal"].split()
    vertical = settings["pin_layers_vertical"].split()
    wrong_edge, wrong_layer, unplaced = [], [], []
    for name, pin in sorted(design["pins"].items()):
        if pin["place"] is None:
            unplaced.append(name)
            continue
        want = next(edge for pattern, edge in rules if re.match(pattern, name))
        edge = edge_of(pin["place"], design["die"])
        if edge != want:
            wrong_edge.append(f"{name} on {edge}")
        layers = horizontal if edge in ("west", "east") else vertical
        if pin["layer"] not in layers:
            wrong_layer.append(f"{name} on {pin['layer']}")
    report.check(not unplaced, level, "pins placed", f"{len(unplaced)} unplaced {unplaced[:5]}")
    report.check(not wrong_edge, level, "pin sides", f"{len(wrong_edge)} on the wrong edge {wrong_edge[:5]}")
    report.check(not wrong_layer, level, "pin layers by edge", f"{len(wrong_layer)} on other layers {wrong_layer[:5]}")

    if level == "crd_channel":
        apart = []
        paired = 0
        for north, south in CHANNEL_PAIRS:
            for name, pin in design["pins"].items():
                if not re.match(north, name):
                    continue
                partner = re.sub(north, south, name, count=1)
                other = design["pins"].get(partner)
                paired += 1
                if other is None or other["place"][0] != pin["place"][0] or other["layer"] != pin["layer"]:
                    apart.append(f"{name}/{partner}")
        report.check(paired > 0 and not apart, level, "straight lane hops",
                     f"{paired} north pins, {len(apart)} without a south partner at the same x and layer {apart[:5]}")
    else:
        check_top_pins(report, level, design)


def check_top_pins(report, level, design):
    channels = sorted((name for name, part in design["components"].items() if part["master"] == "crd_channel"),
                      key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])
    masters = design["masters"]
    height = masters["crd_channel"]["size"][1] * design["units"] if "crd_channel" in masters else 0
    outside = []
    for station, channel in enumerate(channels):
        low = design["components"][channel]["place"][1]
        for name, pin in design["pins"].items():
            if name.startswith(f"cpl{station}_") and not low <= pin["place"][1] <= low + height:
                outside.append(name)
    report.check(len(channels) == 4 and not outside, level, "stations beside their channels",
                 f"{len(channels)} channels, {len(outside)} completion pins outside their channel's span {outside[:3]}")

    def span(prefix):
        heights = [pin["place"][1] for name, pin in design["pins"].items() if name.startswith(prefix)]
        return (min(heights), max(heights)) if heights else None

    # East edge, north to south: the read request ports, then the write ports, each port's pins together and
    # the ports in station order (the requirements' floorplan).
    groups = [f"rq{h}_" for h in range(4)] + [f"wr{h}_" for h in range(4)]
    spans = [span(group) for group in groups]
    ordered = all(spans) and all(spans[i][0] > spans[i + 1][1] for i in range(len(spans) - 1))
    overlaps = [f"{groups[i]}/{groups[i + 1]}" for i in range(len(spans) - 1)
                if spans[i] and spans[i + 1] and spans[i][0] <= spans[i + 1][1]]
    report.check(ordered, level, "east order",
                 "read request ports, then write ports, each port's pins together, in station order north to "
                 f"south; {sum(1 for s in spans if s)} of 8 ports found, overlapping {overlaps[:3]}")

    clock = design["pins"].get("clk_core")
    centre = (design["die"][0] + design["die"][2]) / 2
    width = design["die"][2] - design["die"][0]
    near = clock is not None and abs(clock["place"][0] - centre) <= 0.05 * width
    report.check(near, level, "clk_core at the centre of the north edge",
                 f"{(clock['place'][0] - centre) / design['units']:+.2f} um from the centre" if clock else "no clk_core pin")


def box_of(part, masters):
    x, y, orientation = part["place"]
    width, height = masters[part["master"]]["size"]
    return x, y, x + width * 1000, y + height * 1000, orientation


def check_macros(report, level, settings, design):
    masters = design["masters"]
    macros = {name: part for name, part in design["components"].items()
              if masters.get(part["master"], {}).get("class", "").startswith("BLOCK")}
    wrong = [f"{name} {part['place'][2]}" for name, part in macros.items() if part["place"][2] not in ORIENTATIONS]
    report.check(bool(macros) and not wrong, level, "macro orientation",
                 f"{len(macros)} macros, {len(wrong)} not N or FN {wrong[:5]}")

    # Keep-outs: the SRAM's pin side (west for N, east for FN) and its other sides, and the channels' margin
    keepouts = []
    for name, part in macros.items():
        x0, y0, x1, y1, orientation = box_of(part, masters)
        if part["master"] == "crd_channel":
            margin = float(settings["channel_keepout"]) * 1000
            keepouts.append((name, x0 - margin, y0 - margin, x1 + margin, y1 + margin))
            continue
        pin_side = float(settings["sram_pin_keepout"]) * 1000
        other = float(settings["sram_keepout"]) * 1000
        west, east = (pin_side, other) if orientation == "N" else (other, pin_side)
        keepouts.append((name, x0 - west, y0 - other, x1 + east, y1 + other))
    intruders = []
    for name, part in design["components"].items():
        if name in macros or part["place"] is None or part["master"] not in masters:
            continue
        x0, y0, x1, y1, _ = box_of(part, masters)
        for macro, kx0, ky0, kx1, ky1 in keepouts:
            if x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0:
                intruders.append(f"{name} at {macro}")
    report.check(not intruders, level, "keep-outs", f"{len(intruders)} cells inside a macro keep-out {intruders[:5]}")


def check_utilization(report, level, settings, design, build):
    """Synthesized cells and SRAMs over the core outside the hardened blocks, as the plan counts it, and the
    placed cells, taps and SRAMs over the same area for information."""
    masters = design["masters"]
    margin = float(settings["core_margin"]) * 1000
    die = design["die"]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin) / 1e6
    blocks = set(settings.get("hard_blocks", "").split())
    placed = 0.0
    block_area = 0.0
    for part in design["components"].values():
        master = masters.get(part["master"])
        if master is None or part["place"] is None:
            continue
        size = master["size"][0] * master["size"][1]
        if part["master"] in blocks:
            block_area += size
        else:
            placed += size
    region = core - block_area
    synthesized = synthesized_area(build, level)
    if synthesized is None:
        report.check(False, level, "utilization", f"{build / level / 'synth_area.rpt'} is missing or has no area")
        return core
    limit = REGION_UTILIZATION[level]
    report.check(synthesized / region <= limit, level, "utilization",
                 f"{synthesized / region:.1%} of the core outside the hardened blocks from synthesis, the plan allows "
                 f"{limit:.0%}; placed with scan, repair and taps {placed / region:.1%}")
    return core


def synthesized_area(build, level):
    path = build / level / "synth_area.rpt"
    if not path.exists():
        return None
    match = re.search(r"area\s+([\d.]+)", path.read_text())
    return float(match[1]) if match else None


def check_flat_utilization(report, build, top_core):
    areas = {level: synthesized_area(build, level) for level in ("crd_channel", "jamun_crd")}
    if None in areas.values():
        report.check(False, "both", "flat utilization", "a synthesis area report is missing or has no area")
        return
    flat = (4 * areas["crd_channel"] + areas["jamun_crd"]) / top_core
    low, high = FLAT_UTILIZATION
    report.check(low <= flat <= high, "both", "flat utilization",
                 f"{flat:.1%} of the top's core from the synthesized areas, the outline is set for 63%")


def driver_and_loads(design, net):
    """The driving pin and the loads of a net, as (instance, pin); a port is ('PIN', name)."""
    driver, loads = None, []
    masters = design["masters"]
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            port = design["pins"].get(pin)
            if port is not None and port.get("direction") == "INPUT":
                driver = (instance, pin)
            else:
                loads.append((instance, pin))
            continue
        master = masters.get(design["components"].get(instance, {}).get("master"), {})
        if master.get("pins", {}).get(pin) == "OUTPUT":
            driver = (instance, pin)
        else:
            loads.append((instance, pin))
    return driver, loads


def check_chains(report, level, settings, design, build):
    record = build / level / "scan_chains.txt"
    if not record.exists():
        report.check(False, level, "scan chains", f"{record} is missing")
        return
    lines = record.read_text().splitlines()
    recorded = [line.split() for line in lines if line.startswith("chain ")]
    wanted = int(settings["scan_chains"])
    report.check(len(recorded) == wanted, level, "chain count", f"{len(recorded)} chains, the plan has {wanted}")

    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    for name, pin in design["pins"].items():
        pin_net[("PIN", name)] = pin["net"]

    masters = design["masters"]
    flops = {name for name, part in design["components"].items() if part["master"].startswith("SDFH")}
    clock_port = {name: clock_root(design, pin_net, name) for name in flops}
    seen = set()
    lengths = []
    for words in recorded:
        chain, scan_in, scan_out, length = words[1], words[2], words[3], int(words[5])
        order = []
        lockup_between = []
        net = design["pins"][scan_in]["net"]
        ended = False
        while net is not None and len(order) <= len(flops):
            found, latched = next_on_chain(design, pin_net, net, scan_out)
            if found == "end":
                ended = True
                break
            if found is None:
                break
            order.append(found)
            lockup_between.append(latched)
            net = pin_net.get((found, "QN"))
        report.check(ended and len(order) == length, level, f"chain {chain}",
                     f"traced {len(order)} flops from {scan_in} to {scan_out if ended else 'a break'}, the record has {length}")
        crossings = sum(1 for i in range(1, len(order)) if clock_port[order[i]] != clock_port[order[i - 1]])
        unlatched = [order[i] for i in range(1, len(order))
                     if clock_port[order[i]] != clock_port[order[i - 1]] and not lockup_between[i]]
        report.check(not unlatched, level, f"chain {chain} lockups",
                     f"{crossings} clock changes, {len(unlatched)} without a lockup latch {unlatched[:3]}")
        if order:
            report.check(not SYNCHRONIZER_FIRST_STAGE.search(order[-1]), level, f"chain {chain} end",
                         f"ends on {order[-1]}")
        seen.update(order)
        lengths.append(len(order))
    missing = flops - seen
    report.check(not missing, level, "every flop on a chain", f"{len(flops)} scan flops, {len(missing)} on no chain {sorted(missing)[:3]}")
    if lengths:
        mean = sum(lengths) / len(lengths)
        report.check(max(lengths) <= mean * (1 + CHAIN_BALANCE) + 1, level, "chain balance", f"lengths {lengths}")


def next_on_chain(design, pin_net, net, scan_out):
    """The scan flop (or "end" at the scan_out port) that a chain net reaches through buffers, inverters and lockup
    latches, and whether a lockup latch lies on the way."""
    queue = [(net, False)]
    visited = set()
    while queue:
        net, latched = queue.pop(0)
        if net in visited:
            continue
        visited.add(net)
        _, loads = driver_and_loads(design, net)
        for instance, pin in loads:
            if instance == "PIN" and pin == scan_out:
                return "end", latched
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "SI" and master.startswith("SDFH"):
                return instance, latched
        for instance, pin in loads:
            master = design["components"].get(instance, {}).get("master", "")
            if re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                queue.append((pin_net.get((instance, "Y")), latched))
            elif master.startswith("DLL") and pin == "D":
                queue.append((pin_net.get((instance, "Q")), True))
    return None, False


CLOCK_ROOTS = {}


def clock_root(design, pin_net, flop):
    """The clock port behind a flop, through clock gates, buffers and inverters."""
    net = pin_net.get((flop, "CLK"))
    if net in CLOCK_ROOTS:
        return CLOCK_ROOTS[net]
    first = net
    CLOCK_ROOTS[first] = None
    for _ in range(64):
        if net is None:
            return None
        driver, _ = driver_and_loads(design, net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            CLOCK_ROOTS[first] = pin
            return pin
        master = design["components"][instance]["master"]
        if master.startswith("ICG"):
            net = pin_net.get((instance, "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = pin_net.get((instance, "A"))
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--def", dest="def_file", type=Path, help="a placed DEF in place of the level's own (one level)")
    options = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    report = Report()
    top_core = None
    for level in options.levels:
        settings = read_settings(Path("flow/outline.tcl"), Path(f"flow/{level}.cfg.tcl"))
        limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
        lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += [platform / "lef" / f"{macro}.lef" for macro in settings["sram_masters"].split()]
        lefs += [options.build / block / "views" / f"{block}.lef" for block in settings.get("hard_blocks", "").split()]
        def_file = options.def_file or options.build / level / "placed.def"
        missing = [str(path) for path in lefs + [def_file] if not Path(path).exists()]
        if missing:
            report.check(False, level, "inputs", f"missing {missing}")
            continue
        design = read_def(def_file)
        design["masters"] = read_lef(lefs)

        check_layers(report, level, settings, design, limits)
        check_pins(report, level, settings, design)
        check_macros(report, level, settings, design)
        core = check_utilization(report, level, settings, design, options.build)
        if level == "jamun_crd":
            top_core = core
        check_chains(report, level, settings, design, options.build)
    if top_core is not None and not options.def_file:
        check_flat_utilization(report, options.build, top_core)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
