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
BOTH = "both"

# speed grades: the suffix of their sign-off runs, the label in file names, and the at-speed periods in ps
GRADES = {
    "1.125 GHz": {"run": "_1125", "label": "g1125", "core_clk": 888, "axi_clk": 1776},
    "1.0625 GHz": {"run": "", "label": "g10625", "core_clk": 941, "axi_clk": 1882},
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def written_digest(path):
    # a written file's content for comparing two runs; a SPEF's header names the time of its run
    if not str(path).endswith(".spef"):
        return sha256(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def load_run(folder):
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        return None
    with report.open() as handle:
        return json.load(handle)


def run_name(level, grade):
    return level + GRADES[grade]["run"]


def recorded(report, path):
    return report["inputs"].get(os.path.normpath(path))


def stem(level, revision):
    return f"{level}_rev{revision}"


def grade_in_name(name):
    for grade, settings in GRADES.items():
        if f"_{settings['label']}_" in name:
            return grade
    return BOTH


def sdc_periods(path):
    periods = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"create_clock\s.*-name\s+\{?(\w+)\}?\s.*-period\s+([\d.]+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
    return periods


def sdc_grade_fault(path, grade):
    # a clock at either grade's period must be at this grade's; shift and tck are the same in both
    for clock, period in sdc_periods(path).items():
        others = {settings.get(clock) for settings in GRADES.values()} - {None}
        wanted = GRADES[grade].get(clock)
        if period in others and period != wanted:
            return f"{clock} is at {period:g} ps, not at the {grade} grade's {wanted} ps"
    return None


def package_files(levels, runs, build, revision, documents):
    # each entry: level, name in the package, source, and how sign-off saw it.
    # read: the runs read the source itself; written: every run wrote the same file from what it read;
    # derived: the flow made it from files that the runs read
    def level_runs(level):
        return [runs[run_name(level, grade)] for grade in GRADES]

    files = []

    def add(level, name, source, basis, judges=(), grade=BOTH, made_from=(), written_as=None):
        files.append({"level": level, "name": name, "source": source, "basis": basis, "judges": list(judges),
                      "grade": grade, "made_from": list(made_from), "written_as": written_as})

    for level in levels:
        layout = f"{build}/{level}"
        name = stem(level, revision)
        gds_judges = level_runs(level) + (level_runs(TOP) if level == TILE and TOP in levels else [])
        add(level, f"{name}.gds", f"{layout}/final.gds", "read", gds_judges)

        first = level_runs(level)[0]
        for written, target in (("layout/final.v", f"{name}.v"), ("layout/final.pg.v", f"{name}.pg.v")):
            add(level, target, f"{first}/{written}", "written", level_runs(level), written_as=written)
        spefs = [spef for run in level_runs(level) for spef in pathlib.Path(run, "parasitics").glob("*.spef")]
        for corner in sorted({spef.stem for spef in spefs}) or ["SS"]:
            add(level, f"{name}_{corner}.spef", f"{first}/parasitics/{corner}.spef", "written", level_runs(level),
                written_as=f"parasitics/{corner}.spef")

        # one constraint set for each grade, from the mode files that the grade's run read
        for grade, settings in GRADES.items():
            run = runs[run_name(level, grade)]
            label = settings["label"]
            for mode in MODES:
                made_from = [(f"constraints/{level}_{mode}.sdc", run), (f"{layout}/final.def", run)]
                add(level, f"{name}_{label}_{mode}.sdc", f"{layout}/views/{level}_{mode}_{label}.sdc", "derived",
                    [run], grade, made_from)

        def_from = [(f"{layout}/final.def", run) for run in level_runs(level)]
        scan_from = list(def_from)
        if level == TOP:
            scan_from += [(f"{build}/{TILE}/final.def", run) for run in level_runs(TILE)]
        add(level, f"{name}_scan_chains.txt", f"{layout}/final_scan_chains.txt", "derived",
            dict.fromkeys(run for _, run in scan_from), made_from=scan_from)
        add(level, f"{name}_spares.txt", f"{layout}/final_spares.txt", "derived", level_runs(level), made_from=def_from)

    # documents that go with the top: the integration notes with TAP and BIST access
    holder = TOP if TOP in levels else TILE
    for source in documents:
        add(holder, f"{stem(holder, revision)}_{pathlib.Path(source).name}", source, "document")

    # the tile's views are read by both of the top's runs; a package of the tile alone has them
    # from the tile's final layout only
    views = f"{build}/{TILE}/views"
    name = stem(TILE, revision)
    pairs = [(f"{TILE}.lef", f"{name}.lef")]
    pairs += [(f"{TILE}_{corner}.lib", f"{name}_{corner}.lib") for corner in VIEW_CORNERS]
    for view, target in pairs:
        if TOP in levels:
            add(TILE, target, f"{views}/{view}", "read", level_runs(TOP))
        else:
            def_from = [(f"{build}/{TILE}/final.def", run) for run in level_runs(TILE)]
            add(TILE, target, f"{views}/{view}", "derived", level_runs(TILE), made_from=def_from)
    return files


def judged_hash(entry, reports):
    # the hash that sign-off saw for this file, or the reason there is none
    source, basis = entry["source"], entry["basis"]
    if basis == "read":
        seen = set()
        for run in entry["judges"]:
            digest = recorded(reports[run], source)
            if digest is None:
                return None, f"{run} did not read {source}"
            seen.add(digest)
        if len(seen) != 1:
            return None, f"the runs read different copies of {source}"
        digest = seen.pop()
        if not os.path.isfile(source) or sha256(source) != digest:
            return None, f"{source} differs from the one that the runs read"
        return digest, None
    if basis == "document":
        if not os.path.isfile(source):
            return None, f"{source} is missing"
        return sha256(source), None
    if basis == "written":
        digests = {}
        for run in entry["judges"]:
            path = pathlib.Path(run, entry["written_as"])
            if not path.is_file():
                return None, f"{path} is missing from the run folder"
            digests[run] = written_digest(path)
        if len(set(digests.values())) != 1:
            return None, (f"{' and '.join(digests)} wrote different {entry['written_as']}, "
                          "so one file cannot stand for both grades")
        return sha256(pathlib.Path(entry["judges"][0], entry["written_as"])), None
    for name, run in entry["made_from"]:
        digest = recorded(reports[run], name)
        if digest is None:
            return None, f"{run} did not read {name}, which {source} is made from"
        if not os.path.isfile(name) or sha256(name) != digest:
            return None, f"{name}, which {source} is made from, differs from the one that {run} read"
    if not os.path.isfile(source):
        return None, f"{source} is missing"
    if entry["grade"] != BOTH and source.endswith(".sdc"):
        fault = sdc_grade_fault(source, entry["grade"])
        if fault:
            return None, f"{source}: {fault}"
    return sha256(source), None


def run_faults(name, grade, report):
    # a run of the package must have passed and timed its grade's period
    if report.get("verdict") != "PASS":
        failed = sorted(check for check, entry in report.get("checks", {}).items()
                        if entry.get("status") not in ("pass", "n/a"))
        return [f"{name}: the run says {report.get('verdict')}, not PASS"
                + (f" (failed: {', '.join(failed)})" if failed else "")]
    faults = []
    if report.get("name") != name:
        faults.append(f"{name}: the run judged {report.get('name')}, not {name}")
    period = report.get("figures", {}).get("period_ns")
    wanted = GRADES[grade]["core_clk"] / 1000
    if period is None or abs(period - wanted) > 1e-6:
        faults.append(f"{name}: the run timed a core clock of {period} ns, not the {grade} grade's {wanted} ns")
    return faults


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


def gather(args):
    if not args.release or not args.revision:
        return ["--release and --revision name the release and the layout revision that the package hands over"]
    levels = args.levels.split()
    if levels not in ([TILE], [TILE, TOP]):
        return [f"--levels is '{args.levels}': the package holds the tile, or the tile and the top"]
    folders = {
        run_name(TILE, "1.125 GHz"): args.tile_run_1125,
        run_name(TOP, "1.125 GHz"): args.top_run_1125,
        run_name(TILE, "1.0625 GHz"): args.tile_run,
        run_name(TOP, "1.0625 GHz"): args.top_run,
    }
    runs = {run_name(level, grade): folders[run_name(level, grade)] for level in levels for grade in GRADES}
    out = pathlib.Path(args.out)

    # a package from an earlier gather must not look current after this one fails
    (out / MANIFEST).unlink(missing_ok=True)

    reports = {}
    faults = []
    for level in levels:
        for grade in GRADES:
            name = run_name(level, grade)
            report = load_run(runs[name])
            if report is None:
                faults.append(f"{name}: no sign-off run in {runs[name]}; run make signoff")
                continue
            faults += run_faults(name, grade, report)
            reports[runs[name]] = report
    if args.idcode and not args.document:
        faults.append(f"no document is handed over to give the IDCODE {args.idcode}")
    for source in args.document:
        if not os.path.isfile(source):
            faults.append(f"{source} is missing")
        elif args.idcode and args.idcode not in pathlib.Path(source).read_text():
            faults.append(f"{source} does not give the release's IDCODE {args.idcode}")
    if faults:
        return faults

    # every file against what sign-off saw before anything is copied
    files = package_files(levels, runs, args.build, args.revision, args.document)
    for entry in files:
        entry["expected"], reason = judged_hash(entry, reports)
        if reason:
            faults.append(f"{entry['level']}/{entry['name']}: {reason}")
    if faults:
        return faults

    if out.exists():
        shutil.rmtree(out)
    entries = []
    for entry in files:
        path = f"{entry['level']}/{entry['name']}"
        target = out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(entry["source"], target)
        digest = sha256(target)
        if digest != entry["expected"]:
            faults.append(f"{path}: {entry['source']} changed while it was copied")
            continue
        record = {
            "path": path,
            "revision": args.revision,
            "grade": entry["grade"],
            "size": target.stat().st_size,
            "sha256": digest,
            "source": entry["source"],
            "basis": entry["basis"],
            "judged_by": entry["judges"],
            "judged_sha256": entry["expected"],
        }
        if entry["written_as"]:
            record["written_as"] = entry["written_as"]
        if entry["made_from"]:
            record["made_from"] = [{"file": name, "read_by": run} for name, run in entry["made_from"]]
        entries.append(record)
    if faults:
        return faults

    verdicts = {}
    for level in levels:
        for grade in GRADES:
            name = run_name(level, grade)
            report = reports[runs[name]]
            verdicts[name] = {"run": runs[name], "level": level, "grade": grade, "verdict": report["verdict"],
                              "period_ns": report["figures"]["period_ns"], "release_bars": report.get("release")}
    try:
        klayout_version = importlib.metadata.version("klayout")
    except importlib.metadata.PackageNotFoundError:
        klayout_version = None
    manifest = {
        "design": TOP,
        "release": args.release,
        "revision": args.revision,
        "idcode": args.idcode,
        "grades": {grade: {"label": settings["label"], "core_clk_ps": settings["core_clk"],
                           "axi_clk_ps": settings["axi_clk"]} for grade, settings in GRADES.items()},
        "levels": levels,
        **commit(),
        "tools": {
            "stage logs": tool_versions([f"{args.build}/{level}" for level in levels]),
            "sign-off": {run: report.get("version") for run, report in reports.items()},
            "python": platform.python_version(),
            "klayout module (GDS stream)": klayout_version,
        },
        "signoff": verdicts,
        "files": entries,
    }
    with open(out / MANIFEST, "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    return verify(args.out)


def expected_names(levels, revision):
    # the file sets that every package of these levels holds, parasitics aside
    names = []
    for level in levels:
        name = stem(level, revision)
        names += [f"{level}/{name}.gds", f"{level}/{name}.v", f"{level}/{name}.pg.v",
                  f"{level}/{name}_scan_chains.txt", f"{level}/{name}_spares.txt"]
        names += [f"{level}/{name}_{settings['label']}_{mode}.sdc" for settings in GRADES.values() for mode in MODES]
    name = stem(TILE, revision)
    names += [f"{TILE}/{name}.lef"] + [f"{TILE}/{name}_{corner}.lib" for corner in VIEW_CORNERS]
    return names


def verify(folder):
    # every file of the package against the manifest, its revision and grade, and what sign-off saw
    faults = []
    path = pathlib.Path(folder) / MANIFEST
    if not path.is_file():
        return [f"{path} is missing"]
    with path.open() as handle:
        manifest = json.load(handle)
    revision = manifest.get("revision")
    if not revision:
        return [f"{path} names no revision"]

    reports = {}
    run_grades = {}
    for name, record in manifest["signoff"].items():
        grade = record.get("grade")
        if grade not in GRADES or name != run_name(record.get("level"), grade):
            faults.append(f"{name}: recorded as the {record.get('level')} run of grade {grade}")
            continue
        report = load_run(record["run"])
        if report is None:
            faults.append(f"{name}: the sign-off run {record['run']} is gone")
            continue
        faults += [f"{fault} ({record['run']})" for fault in run_faults(name, grade, report)]
        reports[record["run"]] = report
        run_grades[record["run"]] = grade

    listed = set()
    for entry in manifest["files"]:
        name = entry["path"]
        target = pathlib.Path(folder) / name
        listed.add(name)
        if not target.is_file():
            faults.append(f"{name}: missing")
            continue
        digest = sha256(target)
        if digest != entry["sha256"] or target.stat().st_size != entry["size"]:
            faults.append(f"{name}: differs from the manifest")
        if digest != entry["judged_sha256"]:
            faults.append(f"{name}: differs from the file that sign-off saw ({entry['source']})")

        # revision and grade as the name, the judging runs and the constraints give them
        if entry.get("revision") != revision or f"_rev{revision}" not in pathlib.Path(name).name:
            faults.append(f"{name}: recorded as revision {entry.get('revision')} in a package of revision {revision}")
        judged_grades = {run_grades.get(run) for run in entry["judged_by"]}
        judged_grade = judged_grades.pop() if len(judged_grades) == 1 else BOTH
        if entry.get("grade") != grade_in_name(name) or entry.get("grade") != judged_grade:
            faults.append(f"{name}: recorded for grade {entry.get('grade')}, named for {grade_in_name(name)} "
                          f"and judged for {judged_grade}")
        elif entry["grade"] != BOTH and name.endswith(".sdc"):
            fault = sdc_grade_fault(target, entry["grade"])
            if fault:
                faults.append(f"{name}: {fault}")

        if entry["basis"] == "read":
            for run in entry["judged_by"]:
                report = reports.get(run)
                if report and recorded(report, entry["source"]) != digest:
                    faults.append(f"{name}: differs from the {entry['source']} that {run} read")
        elif entry["basis"] == "written":
            for run in entry["judged_by"]:
                written = pathlib.Path(run, entry["written_as"])
                if written.is_file() and written_digest(written) != written_digest(target):
                    faults.append(f"{name}: differs from {written} in the run folder")
        elif entry["basis"] == "derived":
            for source in entry.get("made_from", []):
                report = reports.get(source["read_by"])
                if report and recorded(report, source["file"]) is None:
                    faults.append(f"{name}: {source['read_by']} did not read {source['file']}")

    for name in expected_names(manifest["levels"], revision):
        if name not in listed:
            faults.append(f"{name}: not in the manifest")
    for level in manifest["levels"]:
        if not any(name.startswith(f"{level}/") and name.endswith(".spef") for name in listed):
            faults.append(f"{level}: no parasitics in the manifest")
    for target in pathlib.Path(folder).rglob("*"):
        relative = target.relative_to(folder).as_posix()
        if target.is_file() and relative != MANIFEST and relative not in listed:
            faults.append(f"{relative}: in the package but not in the manifest")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--tile-run", default="build/signoff/egt_tile", help="the tile's run at 1.0625 GHz")
    parser.add_argument("--top-run", default="build/signoff/egt_top", help="the top's run at 1.0625 GHz")
    parser.add_argument("--tile-run-1125", default="build/signoff/egt_tile_1125", help="the tile's run at 1.125 GHz")
    parser.add_argument("--top-run-1125", default="build/signoff/egt_top_1125", help="the top's run at 1.125 GHz")
    parser.add_argument("--levels", default=f"{TILE} {TOP}", help="the levels to hand over")
    parser.add_argument("--release", help="the release that the package hands over, such as 2.0")
    parser.add_argument("--revision", help="the layout revision that the package holds, such as C")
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
    print(f"handoff: release {manifest.get('release')}, revision {manifest.get('revision')}, "
          f"{len(manifest['files'])} files in {args.out}, each the one that sign-off judged")


if __name__ == "__main__":
    main()
