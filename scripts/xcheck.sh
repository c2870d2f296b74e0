#!/usr/bin/env bash
# Four-state reset check of skip_engine under Icarus Verilog
set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"

usage() {
  cat <<'TEXT'
Usage: scripts/xcheck.sh [--case DIR] [--work DIR] [DESIGN_FILE ...]

Simulates the design (the files of design.json when none are given) with the
memory and clock gate models of tb/models under Icarus Verilog, and checks that
desc_ready, src_ready, fill_ready and dec_valid are never X or Z after the
first reset edge, and dec_data whenever dec_valid is high. Traffic comes from
tests/cases/config unless --case names another folder. Prints one PASS or FAIL
line and exits 0 only on a pass.
TEXT
}

case_dir="tests/cases/config"
work="build/xcheck"
files=()
while [[ $# -gt 0 ]]; do
  case "$1" in
    --case)
      case_dir="$2"
      shift 2
      ;;
    --work)
      work="$2"
      shift 2
      ;;
    -h|--help)
      usage
      exit 0
      ;;
    *)
      files+=("$1")
      shift
      ;;
  esac
done

fail() {
  echo "xcheck: FAIL ($1)"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
if [[ ${#files[@]} -eq 0 ]]; then
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
fi
[[ ${#files[@]} -gt 0 ]] || fail "no design files"
for f in "${files[@]}" tb/xcheck_tb.sv tb/models/*.sv "$case_dir/meta.hex"; do
  [[ -f "$f" ]] || fail "no such file $f"
done

mkdir -p "$work"
start=$SECONDS

# Build
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
      tb/xcheck_tb.sv tb/models/*.sv "${files[@]}" > "$work/build.log" 2>&1; then
  grep -E 'error|sorry' "$work/build.log" | head -30
  count="$(grep -cE 'error|sorry' "$work/build.log")"
  fail "the design does not compile under Icarus Verilog, $count messages in $work/build.log"
fi

# Run
timeout 120 vvp -n "$work/xcheck.vvp" "+case=$case_dir" > "$work/run.log" 2>&1
status=$?
grep -E '^xcheck:' "$work/run.log"
verdict="$(grep -E '^XCHECK (PASS|FAIL)' "$work/run.log" | tail -n 1)"
seconds=$((SECONDS - start))

if [[ $status -ne 0 ]]; then
  fail "simulation exited with status $status after $seconds s, see $work/run.log"
fi
if [[ "$verdict" == "XCHECK PASS" ]]; then
  echo "xcheck: PASS ($seconds s)"
  exit 0
fi
if [[ -z "$verdict" ]]; then
  fail "no verdict from the simulation, see $work/run.log"
fi
fail "${verdict#XCHECK FAIL: }"
