#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the SRAMs' locked power.macro_mw of 0.0, which sign-off refuses, is left out of a copy of
# the limits, so that they count by their Liberty alone, as the entry means


def copy_limits(config_text, out):
    include = re.search(r'^include = \[(.*)\]$', config_text, re.M)
    if not include:
        raise SystemExit("power configs: no include list")
    names = re.findall(r'"([^"]+)"', include.group(1))
    limits = [name for name in names if name.endswith(".limits.toml")]
    if len(limits) != 1:
        raise SystemExit("power configs: no single limits file in the include list")
    text = Path(limits[0]).read_text()
    entry = re.compile(r"^\[power\]\nmacro_mw = \{[^}\n]*\}\n", re.M)
    if text.count("macro_mw") and not entry.search(text):
        raise SystemExit(f"power configs: {limits[0]}: unread power.macro_mw entry")
    text, removed = entry.subn("", text)
    copied = out / Path(limits[0]).name
    copied.write_text(text)
    return config_text.replace(f'"{limits[0]}"', f'"{copied}"'), removed


def main():
    parser = argparse.ArgumentParser(description="configurations for power runs")
    parser.add_argument("config")
    parser.add_argument("--out", required=True)
    parser.add_argument("--whole", action="store_true")
    parser.add_argument("--whole-tiles", help="folder of the whole-run tile reports")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.config).read_text()
    text, removed = copy_limits(text, out)
    if args.whole:
        text, windows = re.subn(r"^(from_ns|to_ns) = .*\n", "", text, flags=re.M)
        if windows != 2:
            raise SystemExit(f"power configs: {args.config}: {windows} window lines, two expected")
        if args.whole_tiles:
            text = re.sub(r'report = "build/signoff/(egt_tile[_0-9]*)/report.json"',
                          lambda match: f'report = "{args.whole_tiles}/{match.group(1)}/report.json"', text)
    target = out / Path(args.config).name
    target.write_text(text)
    print(f"{target}: SRAM entries left out: {removed}; window {'out' if args.whole else 'kept'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
