#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

LANES = 8
TILES = 8
FULL = (1 << LANES) - 1
TRACE = re.compile(r"^WINDOW (\d+\.\d+) ([0-9a-f]{2}) ([0-9a-f]{2}) ([01])$")
HEADER = re.compile(r"^test=workload seed=\d+ period_ns=(\d+\.\d+)$")


class CheckError(Exception):
    pass


def read_power(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    power = data.get("power")
    if power is None:
        raise CheckError(f"{config}: no [power] table")
    for key in ("workload", "from_ns", "to_ns"):
        if key not in power:
            raise CheckError(f"{config}: [power] has no {key}")
    match = re.search(r"\+period_ns=(\d+\.\d+)", power["workload"])
    if not match or not power["workload"].startswith("test=workload"):
        raise CheckError(f"{config}: [power] workload '{power['workload']}' names no workload period")
    return match.group(1), float(power["from_ns"]), float(power["to_ns"])


def read_trace(path, period):
    cycles = []
    header = None
    passed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("WINDOW"):
                match = TRACE.match(line)
                if not match:
                    raise CheckError(f"{path}:{number}: unread trace line '{line}'")
                cycles.append((float(match.group(1)), int(match.group(2), 16), int(match.group(3), 16),
                               int(match.group(4))))
            elif line.startswith("test="):
                match = HEADER.match(line)
                if not match:
                    raise CheckError(f"{path}:{number}: unread header '{line}'")
                header = match.group(1)
            elif line == "BENCH PASS":
                passed = True
    if header is None:
        raise CheckError(f"{path}: no workload header")
    if header != period:
        raise CheckError(f"{path}: the trace runs at {header} ns, the configuration at {period} ns")
    if not passed:
        raise CheckError(f"{path}: the workload did not pass")
    if len(cycles) < 2:
        raise CheckError(f"{path}: no trace")
    return cycles


# a cycle runs from one rising edge to the next, and is in the window when it overlaps it
def check(config, trace_dir, window=None):
    period, from_ns, to_ns = read_power(config)
    if window is not None:
        from_ns, to_ns = window
    if not from_ns < to_ns:
        raise CheckError(f"{config}: empty window {from_ns} to {to_ns} ns")
    cycles = read_trace(Path(trace_dir) / f"workload_{period}.log", period)
    step = float(period)
    if from_ns < cycles[0][0] or to_ns > cycles[-1][0]:
        raise CheckError(f"{config}: window {from_ns} to {to_ns} ns outside the trace "
                         f"({cycles[0][0]} to {cycles[-1][0]} ns)")
    inside = [index for index in range(1, len(cycles))
              if cycles[index][0] > from_ns and cycles[index][0] - step < to_ns]
    if not inside:
        raise CheckError(f"{config}: no cycle in the window")
    misses = []
    for index in inside:
        time, hits, clusters, _ = cycles[index]
        if hits != FULL:
            misses.append(f"cycle ending {time:.3f} ns: hits on lanes {hits:02x}, not ff")
        # each pair of neighbouring cycles that both lie in the window
        pair = clusters | cycles[index - 1][2]
        if index != inside[0] and pair != (1 << TILES) - 1:
            misses.append(f"cycles ending {cycles[index - 1][0]:.3f} and {time:.3f} ns: "
                          f"clusters into tiles {pair:02x}, not ff")
    measured = [time for time, _, _, flag in cycles if flag]
    name = Path(config).stem
    span = f"{from_ns:g} to {to_ns:g} ns at {period} ns, {len(inside)} cycles"
    if measured:
        span += f"; the bench measures the cycles ending {measured[0]:.3f} to {measured[-1]:.3f} ns"
    if misses:
        for miss in misses[:10]:
            print(f"  {name}: {miss}")
        if len(misses) > 10:
            print(f"  {name}: {len(misses) - 10} more")
        print(f"FAIL {name}: window {span}: {len(misses)} cycles or pairs of cycles not at full rate")
        return False
    print(f"PASS {name}: window {span}: every cycle at full rate (8 hits, a cluster into each tile in every two cycles)")
    return True


def main():
    parser = argparse.ArgumentParser(description="every cycle of a power window at full rate")
    parser.add_argument("--trace-dir", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    args = parser.parse_args()
    window = None
    if args.from_ns is not None or args.to_ns is not None:
        if args.from_ns is None or args.to_ns is None or len(args.config) != 1:
            parser.error("a window by hand needs --from-ns, --to-ns and one configuration")
        window = (args.from_ns, args.to_ns)
    status = 0
    for config in args.config:
        try:
            if not check(config, args.trace_dir, window):
                status = 1
        except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {Path(config).stem}: {error}")
            status = 1
    print("window check " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
