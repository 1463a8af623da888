#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT = re.compile(r"^\s*set_max_transition\b.*-clock_path\b")


def main():
    parser = argparse.ArgumentParser(
        description="Looks for a slew limit on clock paths (set_max_transition -clock_path) in the constraints. "
        "The layout's clock slew is measured only under such a limit, and none is measured here, so a limit "
        "found fails until that measurement exists.")
    parser.add_argument("sdc", nargs="+", type=Path)
    options = parser.parse_args()

    found = []
    for path in options.sdc:
        if not path.is_file():
            sys.exit(f"clock_slew: {path} is missing")
        text = re.sub(r"\\\n", " ", path.read_text())
        for number, line in enumerate(text.splitlines(), 1):
            if LIMIT.match(line):
                found.append(f"{path}:{number}: {line.strip()}")
    if found:
        print("\n".join(found))
        sys.exit("clock_slew: the constraints limit clock-path slew, and no measurement of it is in place")
    print(f"no set_max_transition -clock_path in {', '.join(str(path) for path in options.sdc)}: "
          "clock-path slew is left to the library limits that sign-off checks")


if __name__ == "__main__":
    main()
