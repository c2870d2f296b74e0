#!/usr/bin/env bash
# The project's own checks on a finished layout of skip_engine
set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"

usage() {
  cat <<'TEXT'
Usage: scripts/own_checks.sh [BUILD]

Runs, on the layout in BUILD (build/flow by default), the checks that the sign-off
command does not make: the four-state reset simulation, the scan shift simulation of
the final netlist, the margin loop, the floorplan and scan targets on the final
database, and the clock report. Each writes its log to BUILD/own_checks/. Prints one
line a check and exits 0 only when every check passed. A check that cannot run fails.
TEXT
}

if [[ "${1:-}" == "-h" || "${1:-}" == "--help" ]]; then
  usage
  exit 0
fi
build="${1:-build/flow}"
logs="$build/own_checks"
mkdir -p "$logs"
threads="${THREADS:-8}"
failed=0

run() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s): $(grep -E 'PASS|FAIL' "$logs/$name.log" | tail -1)"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log in $logs/$name.log:"
    grep -E 'FAIL|Error|error' "$logs/$name.log" | tail -5 | sed 's/^/    /'
    failed=1
  fi
}

for file in "$build/final.odb" "$build/2_3_scan.odb"; do
  if [[ ! -f "$file" ]]; then
    echo "FAIL $file is missing"
    exit 1
  fi
done

run xcheck scripts/xcheck.sh --work "$build/own_checks/xcheck"
run scan_flush scripts/scan_flush.sh --work "$build/own_checks/scan_flush" "$build/final.odb"
# The margin loop is timed on an extraction of this final.odb, since the views' SPEF can be
# older. Without a SPEF the loop fails.
spef="$logs/final.spef"
rm -f "$spef"
if ! DB="$build/final.odb" SPEF="$spef" openroad -exit -no_init -threads "$threads" flow/extract.tcl > "$logs/extract.log" 2>&1; then
  echo "FAIL extraction of $build/final.odb, log in $logs/extract.log"
  rm -f "$spef"
fi
run margin_loop env DB="$build/final.odb" SPEF="$spef" openroad -exit -no_init -threads "$threads" scripts/margin_loop.tcl
run floorplan openroad -python -exit scripts/check_floorplan.py "$build/2_3_scan.odb" "$build/final.odb"
run clock_report env DB="$build/final.odb" PARASITICS=extract openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl

if [[ $failed -ne 0 ]]; then
  echo "own checks: FAIL"
  exit 1
fi
echo "own checks: PASS"
