import re

SLACK_LINE = re.compile(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def report_paths(path, fail, scale=1.0):
    """(slack, startpoint, endpoint) of every path of a report_checks report, worst first; scale turns its
    unit into ps. fail is called on a missing report or a slack without its start or end point."""
    if not path.is_file():
        fail(f"{path} is missing")
    paths = []
    start = end = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(None, 1)[1]
        elif line.startswith("Endpoint:"):
            end = line.split(None, 1)[1]
        else:
            match = SLACK_LINE.match(line)
            if match:
                if start is None or end is None:
                    fail(f"a slack without its start or end point in {path}")
                paths.append((float(match.group(1)) * scale, start, end))
                start = end = None
    return sorted(paths)
