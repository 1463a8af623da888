#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def listed_files(file_list):
    """Source files named in a file list, and every file of its include folders."""
    folder = file_list.parent
    for line in file_list.read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line.startswith("+incdir+"):
            for include in line[len("+incdir+"):].strip("+").split("+"):
                yield from sorted(path for path in Path(include).glob("*") if path.is_file())
            continue
        if not line or line.startswith("+") or line.startswith("-"):
            continue
        path = Path(line)
        if not path.exists() and (folder / path).exists():
            path = folder / path
        yield path


def main():
    parser = argparse.ArgumentParser(description="Write the hash of a stage's inputs, touching the stamp only when it changes.")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--list", action="append", type=Path, default=[], help="file list whose files count too")
    parser.add_argument("--text", action="append", default=[], help="a command line or setting that counts too")
    options = parser.parse_args()

    paths = list(options.inputs)
    for file_list in options.list:
        paths.append(file_list)
        paths.extend(listed_files(file_list))

    digest = hashlib.sha256()
    for text in options.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in paths:
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    # Make compares the stamp's date with the stage's result, so an unchanged hash must keep its old date.
    if options.stamp.exists() and options.stamp.read_text() == line:
        return
    options.stamp.parent.mkdir(parents=True, exist_ok=True)
    options.stamp.write_text(line)


if __name__ == "__main__":
    main()
