#!/usr/bin/env bash
# usage: BUILD=build tests/handoff/run.sh, from the project's root
# a gathered hand-off package passes its check, and the check fails on a copy with one byte changed
# and on a manifest with the grades of two constraint sets swapped; gathering again from copies of
# the package's sign-off runs fails when the two grades' netlists differ, and when a run failed a
# check. PACKAGE names another package
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
package=${PACKAGE:-$build/handoff}
work=${WORK:-$build/handoff_test}
handoff=(python3 "$root/scripts/handoff.py")
failures=0
originals=()

# want: pass, or fail with every FAIL line matching the pattern
expect() {
  local want=$1 pattern=$2
  shift 2
  if "$@" > "$work/last.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = fail ] && [ "$want" = fail ]; then
    if ! grep -q '^FAIL ' "$work/last.log" || grep '^FAIL ' "$work/last.log" | grep -qvE "$pattern"; then
      got="fail for another reason"
    fi
  fi
  if [ "$got" = "$want" ]; then
    echo "ok: $want: $*"
    grep '^FAIL ' "$work/last.log" | head -n 4 | sed 's/^/  /'
  else
    echo "WRONG: $got where $want was due: $*"
    tail -n 8 "$work/last.log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

# a copy whose files share the package's until one is replaced
copy_package() {
  rm -rf "$1"
  cp -al "$package" "$1" 2> /dev/null || cp -r "$package" "$1"
}

if [ ! -f "$package/manifest.json" ]; then
  echo "handoff tests: no package in $package; run make handoff"
  echo "handoff tests FAIL"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
expect pass '' "${handoff[@]}" --out "$package" --check

# one byte of a constraint set changed
read -r level revision < <(python3 -c 'import json, sys
manifest = json.load(open(sys.argv[1]))
print(manifest["levels"][-1], manifest["revision"])' "$package/manifest.json")
name=${level}_rev${revision}
changed=$level/${name}_g1125_func.sdc
copy_package "$work/changed"
rm "$work/changed/$changed"
python3 -c 'import sys
data = bytearray(open(sys.argv[1], "rb").read())
data[len(data) // 2] ^= 0x01
open(sys.argv[2], "wb").write(data)' "$package/$changed" "$work/changed/$changed"
cmp -l "$package/$changed" "$work/changed/$changed" | wc -l | sed 's/^/  bytes changed: /'
expect fail "^FAIL $changed: differs from" "${handoff[@]}" --out "$work/changed" --check

# the grades of the two func sets swapped in the manifest
copy_package "$work/swapped"
rm "$work/swapped/manifest.json"
python3 -c 'import json, sys
manifest = json.load(open(sys.argv[1]))
entries = {entry["path"]: entry for entry in manifest["files"]}
fast, slow = (entries[f"{sys.argv[3]}/{sys.argv[4]}_{label}_func.sdc"] for label in ("g1125", "g10625"))
fast["grade"], slow["grade"] = slow["grade"], fast["grade"]
json.dump(manifest, open(sys.argv[2], "w"), indent=1)' "$package/manifest.json" "$work/swapped/manifest.json" "$level" "$name"
expect fail "^FAIL $level/${name}_g(1125|10625)_func.sdc: recorded for grade" "${handoff[@]}" --out "$work/swapped" --check

# copies of the runs, in which the 1.0625 GHz run of the last level wrote a netlist one byte apart
python3 -c 'import json, sys
manifest = json.load(open(sys.argv[1]))
for name, record in manifest["signoff"].items():
    print(name, record["run"])' "$package/manifest.json" > "$work/runs.txt"
while read -r run folder; do
  mkdir -p "$work/runs/$run/layout" "$work/runs/$run/parasitics"
  cp "$folder/report.json" "$work/runs/$run/"
  cp "$folder"/layout/final.v "$folder"/layout/final.pg.v "$work/runs/$run/layout/"
  for spef in "$folder"/parasitics/*.spef; do
    ln "$spef" "$work/runs/$run/parasitics/" 2> /dev/null || cp "$spef" "$work/runs/$run/parasitics/"
  done
done < "$work/runs.txt"
netlist=$work/runs/$level/layout/final.v
python3 -c 'import sys
data = bytearray(open(sys.argv[1], "rb").read())
data[len(data) // 2] ^= 0x01
open(sys.argv[1], "wb").write(data)' "$netlist"

# gathered again as the package was, from the copies
options=()
while IFS= read -r option; do
  options+=("$option")
done < <(python3 -c 'import json, sys
manifest = json.load(open(sys.argv[1]))
print("--release", manifest["release"], "--revision", manifest["revision"], "--levels", " ".join(manifest["levels"]), sep="\n")
for entry in manifest["files"]:
    if entry["basis"] == "document":
        print("--document", entry["source"], sep="\n")
if manifest.get("idcode"):
    print("--idcode", manifest["idcode"], sep="\n")' "$package/manifest.json")
runs=(--tile-run "$work/runs/egt_tile" --top-run "$work/runs/egt_top"
  --tile-run-1125 "$work/runs/egt_tile_1125" --top-run-1125 "$work/runs/egt_top_1125")
expect fail "^FAIL $level/$name.v: .* wrote different layout/final.v" \
  "${handoff[@]}" --build "$build" --out "$work/gathered" "${options[@]}" "${runs[@]}"

# gathered from the package's own runs, with integration notes that do not give the IDCODE
while read -r run folder; do
  case $run in
    egt_tile_1125) originals+=(--tile-run-1125 "$folder") ;;
    egt_top_1125) originals+=(--top-run-1125 "$folder") ;;
    egt_tile) originals+=(--tile-run "$folder") ;;
    egt_top) originals+=(--top-run "$folder") ;;
  esac
done < "$work/runs.txt"
grep -v -F 0x2E670001 doc/integration.rst > "$work/integration.rst"
expect fail "does not give the release's IDCODE" \
  "${handoff[@]}" --build "$build" --out "$work/no_idcode" --release 2.1 --revision D \
  --document "$work/integration.rst" --idcode 0x2E670001 "${originals[@]}"

# gathered from the package's own runs, with one top run's report saying that its slack
# check failed
spoilt=$work/spoilt_slack
mkdir -p "$spoilt"
args=()
for ((index = 0; index < ${#originals[@]}; index += 2)); do
  option=${originals[index]}
  folder=${originals[index + 1]}
  if [ "$option" = --top-run-1125 ]; then
    mkdir -p "$spoilt/layout"
    cp "$folder/report.json" "$spoilt/"
    ln -s "$(cd "$folder" && pwd)/layout/final.v" "$spoilt/layout/final.v"
    ln -s "$(cd "$folder" && pwd)/layout/final.pg.v" "$spoilt/layout/final.pg.v"
    ln -s "$(cd "$folder" && pwd)/parasitics" "$spoilt/parasitics"
    python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["verdict"] = "FAIL"
report["checks"]["slack"]["status"] = "fail"
json.dump(report, open(sys.argv[1], "w"))' "$spoilt/report.json"
    folder=$spoilt
  fi
  args+=("$option" "$folder")
done
expect fail "the run says FAIL, not PASS \\(failed: slack\\)" \
  "${handoff[@]}" --build "$build" --out "$work/spoilt_gathered" --release 2.1 --revision D \
  --document doc/integration.rst --idcode 0x2E670001 "${args[@]}"

if [ "$failures" -ne 0 ]; then
  echo "handoff tests FAIL: $failures"
  exit 1
fi
echo "handoff tests PASS"
