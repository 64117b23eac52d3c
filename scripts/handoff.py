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


def package_files(runs, layouts, documents=()):
    # each entry: level, name in the package, source, and how sign-off saw it.
    # read: the run read the source itself; written: the run wrote it from what it read;
    # derived: the flow made it from files that the run read
    files = []
    for level, run in runs.items():
        layout = layouts[level]
        gds_judges = [run] + ([runs[TOP]] if level == TILE and TOP in runs else [])
        files.append((level, f"{level}.gds", f"{layout}/final.gds", "read", gds_judges))
        files.append((level, f"{level}.v", f"{run}/layout/final.v", "written", [run]))
        files.append((level, f"{level}.pg.v", f"{run}/layout/final.pg.v", "written", [run]))
        spefs = sorted(pathlib.Path(run, "parasitics").glob("*.spef"))
        if not spefs:
            files.append((level, f"{level}_SS.spef", f"{run}/parasitics/SS.spef", "written", [run]))
        for spef in spefs:
            files.append((level, f"{level}_{spef.stem}.spef", str(spef), "written", [run]))
        views = f"{layout}/views"
        for mode in MODES:
            files.append((level, f"{level}_{mode}.sdc", f"{views}/{level}_{mode}.sdc", "derived",
                          [run, (f"constraints/{level}_{mode}.sdc", run), (f"{layout}/final.def", run)]))
        scan_from = [(f"{layout}/final.def", run)]
        if level == TOP:
            scan_from.append((f"{layouts[TILE]}/final.def", runs.get(TILE, run)))
        files.append((level, f"{level}_scan_chains.txt", f"{layout}/final_scan_chains.txt", "derived",
                      [run] + scan_from))
        files.append((level, f"{level}_spares.txt", f"{layout}/final_spares.txt", "derived",
                      [run, (f"{layout}/final.def", run)]))

    # documents that go with the top: the integration notes with TAP and BIST access
    for source in documents:
        files.append((TOP, f"{TOP}_{pathlib.Path(source).name}", source, "document", []))

    # the tile's views are read by the top's run; a package of the tile alone has them
    # from the tile's final layout only
    if TILE in runs:
        views = f"{layouts[TILE]}/views"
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
    if basis == "document":
        if not os.path.isfile(source):
            return None, f"{source} is missing"
        return sha256(source), None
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


def tool_versions(layouts):
    # the first line of every stage log names the program and version that ran it
    versions = {}
    for layout in layouts:
        folder = pathlib.Path(layout)
        for log in sorted((folder / "logs").glob("*.log")):
            with log.open(errors="replace") as handle:
                first = handle.readline().strip()
            match = re.match(r"generated-by:\s*(.+)", first)
            if match:
                versions.setdefault(match.group(1), []).append(f"{folder.name}/{log.stem}")
    return versions


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if head.returncode != 0:
        return {"commit": None, "clean": False}
    return {"commit": head.stdout.strip(), "clean": status.returncode == 0 and not status.stdout.strip()}


def same_tile(folder, earlier):
    # the tile's files against those of an earlier release's package
    faults = []
    path = pathlib.Path(earlier) / MANIFEST
    if not path.is_file():
        return [f"{path} is missing, so the tile cannot be compared with it"], None
    with path.open() as handle:
        manifest = json.load(handle)
    before = {entry["path"]: entry["sha256"] for entry in manifest["files"] if entry["path"].startswith(f"{TILE}/")}
    now = {}
    for target in sorted(pathlib.Path(folder, TILE).glob("*")):
        now[f"{TILE}/{target.name}"] = sha256(target)
    if not before:
        faults.append(f"{earlier} holds no {TILE} files")
    for name in sorted(set(before) | set(now)):
        if name not in now:
            faults.append(f"{name}: in {earlier} but not here")
        elif name not in before:
            faults.append(f"{name}: not in {earlier}")
        elif now[name] != before[name]:
            faults.append(f"{name}: differs from the one in {earlier}")
    return faults, {"package": str(earlier), "release": manifest.get("release")}


def gather(args):
    if not args.release:
        return ["--release names the release that the package hands over"]
    runs = {TILE: args.tile_run, TOP: args.top_run}
    runs = {level: run for level, run in runs.items() if level in args.levels.split()}
    names = {TILE: TILE, TOP: args.top_name}
    layouts = {TILE: f"{args.build}/{TILE}", TOP: args.top_layout or f"{args.build}/{TOP}"}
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
        if report.get("name") != names[level]:
            faults.append(f"{level}: the run in {run} judged {report.get('name')}, not {names[level]}")
        reports[run] = report
    if faults:
        return faults

    if out.exists():
        shutil.rmtree(out)
    entries = []
    for source in args.document:
        if args.idcode and args.idcode not in pathlib.Path(source).read_text():
            faults.append(f"{source} does not give the release's IDCODE {args.idcode}")
    if faults:
        return faults
    for level, name, source, basis, judges in package_files(runs, layouts, args.document):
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
            "judged_by": judges if basis in ("read", "document") else judges[0],
            "judged_sha256": expected,
        })
    if faults:
        return faults

    tile_from = None
    if args.tile_from:
        faults, tile_from = same_tile(out, args.tile_from)
        if faults:
            return faults

    # an ECO's layout starts from the release's top, whose stages count too
    version_folders = [layouts[level] for level in runs]
    if TOP in runs and layouts[TOP] != f"{args.build}/{TOP}":
        version_folders.insert(-1, f"{args.build}/{TOP}")
    try:
        klayout_version = importlib.metadata.version("klayout")
    except importlib.metadata.PackageNotFoundError:
        klayout_version = None
    manifest = {
        "design": TOP,
        "release": args.release,
        "levels": list(runs),
        **commit(),
        "tools": {
            "stage logs": tool_versions(version_folders),
            "sign-off": {run: report.get("version") for run, report in reports.items()},
            "python": platform.python_version(),
            "klayout module (GDS stream)": klayout_version,
        },
        "signoff": {level: {"run": run, "name": reports[run]["name"], "verdict": reports[run]["verdict"],
                            "release_bars": reports[run].get("release")} for level, run in runs.items()},
        "files": entries,
    }
    if tile_from:
        manifest["tile_as_in"] = tile_from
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
        elif "name" in record and report.get("name") != record["name"]:
            faults.append(f"{level}: the sign-off run {record['run']} now judged {report.get('name')}")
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
    if "tile_as_in" in manifest:
        faults += same_tile(folder, manifest["tile_as_in"]["package"])[0]
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--tile-run", default="build/signoff/egt_tile")
    parser.add_argument("--top-run", default="build/signoff/egt_top")
    parser.add_argument("--levels", default=f"{TILE} {TOP}", help="the levels to hand over")
    parser.add_argument("--release", help="the release that the package hands over, such as 1.1")
    parser.add_argument("--top-name", default=TOP, help="the name under which the top's run judged it")
    parser.add_argument("--top-layout", help="the top's layout folder, build/egt_top by default")
    parser.add_argument("--tile-from", help="an earlier release's package whose tile files this one must repeat")
    parser.add_argument("--document", action="append", default=[], help="a document handed over with the top")
    parser.add_argument("--idcode", help="the IDCODE that the documents must give, such as 0x2E670001")
    parser.add_argument("--check", action="store_true", help="check a package that is already gathered")
    args = parser.parse_args()

    faults = verify(args.out) if args.check else gather(args)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"handoff: {len(faults)} faults, the package is not fit to hand over")
        sys.exit(1)
    with open(pathlib.Path(args.out) / MANIFEST) as handle:
        manifest = json.load(handle)
    print(f"handoff: release {manifest.get('release')}, {len(manifest['files'])} files in {args.out}, "
          "each the one that sign-off judged")


if __name__ == "__main__":
    main()
