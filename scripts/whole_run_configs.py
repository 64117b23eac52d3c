#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# a copy of a sign-off configuration whose power window is taken out, so that sign-off's
# power check averages the whole workload run; a top's copy may count its tiles by the
# whole-run tile reports of another folder


def main():
    parser = argparse.ArgumentParser(description="whole-run copies of sign-off configurations")
    parser.add_argument("config")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tiles", help="folder of the whole-run tile reports")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.config).read_text()
    text, windows = re.subn(r"^(from_ns|to_ns) = .*\n", "", text, flags=re.M)
    if windows != 2:
        raise SystemExit(f"whole-run configs: {args.config}: {windows} window lines, two expected")
    if args.tiles:
        text, tiles = re.subn(r'report = "build/signoff/(egt_tile[_0-9]*)/report.json"',
                              lambda match: f'report = "{args.tiles}/{match.group(1)}/report.json"', text)
        if tiles != 1:
            raise SystemExit(f"whole-run configs: {args.config}: {tiles} tile reports, one expected")
    target = out / Path(args.config).name
    target.write_text(text)
    print(f"{target}: window out{'; tiles from ' + args.tiles if args.tiles else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
