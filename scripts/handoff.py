#!/usr/bin/env python3
import argparse
import hashlib
import importlib.metadata
import json
import os
import pathlib
import platform
import re
import shutil
import subprocess
import sys

TILE = "egt_tile"
TOP = "egt_top"
MODES = ["func", "shift", "capture", "bist", "tap"]
VIEW_CORNERS = ["ss", "tt", "ff"]
MANIFEST = "manifest.json"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_run(folder):
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        return None
    with report.open() as handle:
        return json.load(handle)


def package_files(build, runs):
    # each entry: level, name in the package, source, and how sign-off saw it.
    # read: the run read the source itself; written: the run wrote it from what it read;
    # derived: the flow made it from files that the run read
    files = []
    for level, run in runs.items():
        gds_judges = [run] + ([runs[TOP]] if level == TILE and TOP in runs else [])
        files.append((level, f"{level}.gds", f"{build}/{level}/final.gds", "read", gds_judges))
        files.append((level, f"{level}.v", f"{run}/layout/final.v", "written", [run]))
        files.append((level, f"{level}.pg.v", f"{run}/layout/final.pg.v", "written", [run]))
        spefs = sorted(pathlib.Path(run, "parasitics").glob("*.spef"))
        if not spefs:
            files.append((level, f"{level}_SS.spef", f"{run}/parasitics/SS.spef", "written", [run]))
        for spef in spefs:
            files.append((level, f"{level}_{spef.stem}.spef", str(spef), "written", [run]))
        views = f"{build}/{level}/views"
        for mode in MODES:
            files.append((level, f"{level}_{mode}.sdc", f"{views}/{level}_{mode}.sdc", "derived",
                          [run, (f"constraints/{level}_{mode}.sdc", run), (f"{build}/{level}/final.def", run)]))
        scan_from = [(f"{build}/{level}/final.def", run)]
        if level == TOP:
            scan_from.append((f"{build}/{TILE}/final.def", runs.get(TILE, run)))
        files.append((level, f"{level}_scan_chains.txt", f"{build}/{level}/final_scan_chains.txt", "derived",
                      [run] + scan_from))

    # the tile's views are read by the top's run; a package of the tile alone has them
    # from the tile's final layout only
    if TILE in runs:
        views = f"{build}/{TILE}/views"
        names = [f"{TILE}.lef"] + [f"{TILE}_{corner}.lib" for corner in VIEW_CORNERS]
        for name in names:
            if TOP in runs:
                files.append((TILE, name, f"{views}/{name}", "read", [runs[TOP]]))
            else:
                files.append((TILE, name, f"{views}/{name}", "derived",
                              [runs[TILE], (f"{build}/{TILE}/final.def", runs[TILE])]))
    return files


def judged_hash(basis, source, judges, reports):
    # the hash that sign-off saw for this file, or the reason there is none
    if basis == "read":
        seen = set()
        for run in judges:
            recorded = reports[run]["inputs"].get(source)
            if recorded is None:
                return None, f"{run} did not read {source}"
            seen.add(recorded)
        if len(seen) != 1:
            return None, f"the runs read different copies of {source}"
        return seen.pop(), None
    if basis == "written":
        if not os.path.isfile(source):
            return None, f"{source} is missing from the run folder"
        return sha256(source), None
    for name, run in judges[1:]:
        recorded = reports[run]["inputs"].get(name)
        if recorded is None:
            return None, f"{run} did not read {name}, which {source} is made from"
        if not os.path.isfile(name) or sha256(name) != recorded:
            return None, f"{name}, which {source} is made from, differs from the one that {run} read"
    if not os.path.isfile(source):
        return None, f"{source} is missing"
    return sha256(source), None


def tool_versions(build, levels):
    # the first line of every stage log names the program and version that ran it
    versions = {}
    for level in levels:
        for log in sorted(pathlib.Path(build, level, "logs").glob("*.log")):
            with log.open(errors="replace") as handle:
                first = handle.readline().strip()
            match = re.match(r"generated-by:\s*(.+)", first)
            if match:
                versions.setdefault(match.group(1), []).append(f"{level}/{log.stem}")
    return versions


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if head.returncode != 0:
        return {"commit": None, "clean": False}
    return {"commit": head.stdout.strip(), "clean": status.returncode == 0 and not status.stdout.strip()}


def gather(args):
    runs = {TILE: args.tile_run, TOP: args.top_run}
    runs = {level: run for level, run in runs.items() if level in args.levels.split()}
    out = pathlib.Path(args.out)

    # a package from an earlier gather must not look current after this one fails
    (out / MANIFEST).unlink(missing_ok=True)

    reports = {}
    faults = []
    for level, run in runs.items():
        report = load_run(run)
        if report is None:
            faults.append(f"{level}: no sign-off run in {run}; run make signoff")
            continue
        if report.get("verdict") != "PASS":
            faults.append(f"{level}: the run in {run} says {report.get('verdict')}, not PASS")
        if report.get("name") != level:
            faults.append(f"{level}: the run in {run} judged {report.get('name')}")
        reports[run] = report
    if faults:
        return faults

    if out.exists():
        shutil.rmtree(out)
    entries = []
    for level, name, source, basis, judges in package_files(args.build, runs):
        expected, reason = judged_hash(basis, source, judges, reports)
        if reason:
            faults.append(f"{level}/{name}: {reason}")
            continue
        target = out / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        if sha256(target) != expected:
            faults.append(f"{level}/{name}: {source} differs from the file that sign-off saw")
            continue
        entries.append({
            "path": f"{level}/{name}",
            "size": target.stat().st_size,
            "sha256": sha256(target),
            "source": source,
            "basis": basis,
            "judged_by": judges[0] if basis != "read" else judges,
            "judged_sha256": expected,
        })
    if faults:
        return faults

    try:
        klayout_version = importlib.metadata.version("klayout")
    except importlib.metadata.PackageNotFoundError:
        klayout_version = None
    manifest = {
        "design": TOP,
        "levels": list(runs),
        **commit(),
        "tools": {
            "stage logs": tool_versions(args.build, runs),
            "sign-off": {run: report.get("version") for run, report in reports.items()},
            "python": platform.python_version(),
            "klayout module (GDS stream)": klayout_version,
        },
        "signoff": {level: {"run": run, "verdict": reports[run]["verdict"]} for level, run in runs.items()},
        "files": entries,
    }
    with open(out / MANIFEST, "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    return verify(args.out)


def verify(folder):
    # every file of the package against the manifest and against what sign-off saw
    faults = []
    path = pathlib.Path(folder) / MANIFEST
    if not path.is_file():
        return [f"{path} is missing"]
    with path.open() as handle:
        manifest = json.load(handle)
    reports = {}
    for level, record in manifest["signoff"].items():
        report = load_run(record["run"])
        if report is None or report.get("verdict") != "PASS":
            faults.append(f"{level}: the sign-off run {record['run']} is gone or no longer PASS")
        reports[record["run"]] = report
    listed = set()
    for entry in manifest["files"]:
        target = pathlib.Path(folder) / entry["path"]
        listed.add(entry["path"])
        if not target.is_file():
            faults.append(f"{entry['path']}: missing")
            continue
        digest = sha256(target)
        if digest != entry["sha256"] or target.stat().st_size != entry["size"]:
            faults.append(f"{entry['path']}: differs from the manifest")
        if digest != entry["judged_sha256"]:
            faults.append(f"{entry['path']}: differs from the file that sign-off saw ({entry['source']})")
        if entry["basis"] == "read":
            for run in entry["judged_by"]:
                report = reports.get(run)
                if report and report["inputs"].get(entry["source"]) != digest:
                    faults.append(f"{entry['path']}: differs from the {entry['source']} that {run} read")
        elif entry["basis"] == "written" and os.path.isfile(entry["source"]) and sha256(entry["source"]) != digest:
            faults.append(f"{entry['path']}: differs from {entry['source']} in the run folder")
    for target in pathlib.Path(folder).rglob("*"):
        relative = target.relative_to(folder).as_posix()
        if target.is_file() and relative != MANIFEST and relative not in listed:
            faults.append(f"{relative}: in the package but not in the manifest")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--tile-run", default="build/signoff/egt_tile")
    parser.add_argument("--top-run", default="build/signoff/egt_top")
    parser.add_argument("--levels", default=f"{TILE} {TOP}", help="the levels to hand over")
    parser.add_argument("--check", action="store_true", help="check a package that is already gathered")
    args = parser.parse_args()

    faults = verify(args.out) if args.check else gather(args)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"handoff: {len(faults)} faults, the package is not fit to hand over")
        sys.exit(1)
    with open(pathlib.Path(args.out) / MANIFEST) as handle:
        count = len(json.load(handle)["files"])
    print(f"handoff: {count} files in {args.out}, each the one that sign-off judged")


if __name__ == "__main__":
    main()
