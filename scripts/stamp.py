#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys


def sections(path, names):
    text = pathlib.Path(path).read_text()
    chosen = []
    current = None
    for line in text.splitlines():
        header = re.match(r"\s*\[(\w+)\]\s*$", line)
        if header:
            current = header.group(1)
        if current in names:
            chosen.append(line)
    missing = set(names) - set(re.findall(r"^\s*\[(\w+)\]", text, re.M))
    if missing:
        sys.exit(f"stamp: {path} has no section {', '.join(sorted(missing))}")
    return "\n".join(chosen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--settings", help="settings file")
    parser.add_argument("--sections", default="", help="sections of the settings file that the stage reads")
    parser.add_argument("--text", default="", help="command words that the stage depends on")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    digest.update(args.text.encode())
    if args.settings:
        digest.update(sections(args.settings, args.sections.split()).encode())
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode())
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)

    # make compares dates, so a stamp rewritten only on a new digest keeps unchanged stages
    stamp = pathlib.Path(args.stamp)
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
