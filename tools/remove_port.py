#!/usr/bin/env python3
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in ports if name != port)
text = text[: header.start(1)] + kept + text[header.end(1) :]

# the declaration becomes a wire, so that its drivers stay
declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
if count != 1:
    sys.exit(f"remove_port: no output {port}")
sys.stdout.write(text)
