#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def check(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        faults = [f"{name} {checks.get(name, {}).get('status', 'missing')}" for name in ("power", "ir")
                  if checks.get(name, {}).get("status") != "pass"]
        if faults:
            print(f"FAIL {report.get('name')}: {', '.join(faults)}")
            return False
        figures = report["figures"]
        power, drop = figures["power_mw"], figures["ir_drop_pct"]
        items = [item["text"] for item in checks["ir"]["items"]]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {folder}: {error}")
        return False
    print(f"PASS {report.get('name')}: power {power:.2f} mW, static IR drop {drop:.3f}% ({'; '.join(items)})")
    return True


results = [check(folder) for folder in sys.argv[1:]]
if not results:
    print("power stand-in FAIL: no run named")
    sys.exit(1)
print("power stand-in " + ("PASS" if all(results) else "FAIL"))
sys.exit(0 if all(results) else 1)
