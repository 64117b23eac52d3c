#!/usr/bin/env python3
import json
import sys

try:
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
except OSError as error:
    sys.exit(f"design files: {error}")
print(" ".join(design["files"]))
