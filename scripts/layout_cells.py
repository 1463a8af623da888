import re
import sys
from pathlib import Path

# LEF classes that are no logic: taps, fillers and decaps, end caps
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def fail(text):
    sys.exit(f"{Path(sys.argv[0]).stem}: {text}")


def read_lef(paths):
    """Area, class and size of every macro, and the size of every site, in um."""
    masters = {}
    sites = {}
    for path in paths:
        if not path.is_file():
            fail(f"LEF {path} is missing")
        name = None
        kind = ""
        size = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name, kind, size = words[1], words[0], None
                cell_class = ""
            elif name and words[0] == "CLASS":
                cell_class = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    fail(f"{kind.lower()} {name} in {path} has no SIZE")
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters[name] = {"area": size[0] * size[1], "class": cell_class}
                name = None
    return masters, sites


def read_def(path):
    """Units, rows and (instance, master) pairs of the COMPONENTS section of a DEF."""
    if not path.is_file():
        fail(f"DEF {path} is missing")
    design = {"units": None, "rows": [], "components": []}
    expected = None
    inside = False
    statement = ""
    with path.open() as stream:
        for line in stream:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY":
                        fail(f"unparsed row in {path}: {stripped}")
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11])))
                else:
                    match = re.match(r"COMPONENTS\s+(\d+)\s*;", stripped)
                    if match:
                        expected = int(match.group(1))
                        inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                fail(f"unparsed component in {path}: {statement.strip()[:120]}")
            design["components"].append((match.group(1).replace("\\", ""), match.group(2)))
            statement = ""
    if expected is None:
        fail(f"{path} has no COMPONENTS section")
    if len(design["components"]) != expected:
        fail(f"{path} declares {expected} components, {len(design['components'])} read")
    if design["units"] is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    return design


def core_area(design, sites, path):
    """Area of the box around all rows, in um2."""
    if not design["rows"]:
        fail(f"{path} has no rows")
    units = design["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        if site not in sites:
            fail(f"site {site} of {path} is in no LEF given")
        width, height = sites[site]
        if count_y != 1:
            fail(f"{path} has a row of {count_y} sites upright, which is not read")
        boxes.append((x, y, x + (count_x - 1) * step_x + width * units, y + height * units))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    return (right - left) * (top - bottom) / units**2, (left / units, bottom / units, right / units, top / units)


def layouts(items):
    """NAME=DEF arguments as (name, path) pairs."""
    pairs = []
    for item in items:
        name, _, def_name = item.partition("=")
        if not name or not def_name:
            fail(f"give each layout as NAME=DEF, not {item}")
        pairs.append((name, Path(def_name)))
    return pairs


def copies(designs):
    """How often each level stands in the whole block: the first level given is the top, and every other
    level counts once for each instance of it in the top."""
    top_name, top = designs[0]
    counts = {top_name: 1}
    for name, _ in designs[1:]:
        counts[name] = sum(1 for _, master in top["components"] if master == name)
        if counts[name] == 0:
            fail(f"{name} has no instance in {top_name}")
    return counts
