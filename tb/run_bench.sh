#!/usr/bin/env bash
# Build and run the skip_engine bench
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"

runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=config"
  "+test=slots"
  "+test=clamp"
  "+test=bottom"
  "+test=zero"
  "+test=reset"
  "+test=short_vectors"
  "+test=scan_shift"
)
period="+period_ns=0.9375"

usage() {
  cat <<'TEXT'
Usage: tb/run_bench.sh [--test NAME] [--cases DIR] [--plusargs "ARGS"] [--random-start] [DESIGN_FILE ...]

Builds the bench with the design files (rtl/*.sv when none are given) and the
behavioural models in tb/models, then runs every test or only those whose
+test is NAME. Cases come from tests/cases unless --cases names another
folder. ARGS are added to every run. --random-start randomizes the initial
state of every register and variable. The exit code is nonzero on any failure.
TEXT
}

only=""
cases=""
extra=""
random_start=""
files=()
while [[ $# -gt 0 ]]; do
  case "$1" in
    --test)
      only="$2"
      shift 2
      ;;
    --cases)
      cases="$2"
      shift 2
      ;;
    --plusargs)
      extra="$2"
      shift 2
      ;;
    --random-start)
      random_start="+verilator+rand+reset+2 +verilator+seed+7"
      shift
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
if [[ ${#files[@]} -eq 0 ]]; then
  files=(rtl/*.sv)
fi

# Packages first, so that importers parse after them
ordered=()
for f in "${files[@]}"; do
  if [[ ! -f "$f" ]]; then
    echo "run_bench: no such design file $f" >&2
    exit 2
  fi
  if [[ "$f" == *_pkg.sv ]]; then
    ordered+=("$f")
  fi
done
for f in "${files[@]}"; do
  if [[ "$f" != *_pkg.sv ]]; then
    ordered+=("$f")
  fi
done

includes=()
for dir in $(printf '%s\n' "${ordered[@]}" | xargs -n1 dirname | sort -u); do
  includes+=("-I$dir")
done

# One object folder for each set of design files
key="$(printf '%s\n' "${ordered[@]}" | md5sum | cut -c1-8)"
build="build/bench/obj_$key"
log_dir="build/bench/logs"
mkdir -p "$build" "$log_dir"

echo "run_bench: building into $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --timescale 1ns/1ps --x-assign unique --x-initial unique \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "${includes[@]}" --top-module skip_engine_tb -Mdir "$build" -o skip_engine_tb -j "$(nproc)" \
      tb/skip_engine_tb.sv tb/models/*.sv "${ordered[@]}" > "$log_dir/build.log" 2>&1; then
  grep -E '%Error' "$log_dir/build.log" | head -20 >&2 || true
  echo "run_bench: build failed, see $log_dir/build.log" >&2
  exit 2
fi

failures=0
count=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  test_name="${run#+test=}"
  test_name="${test_name%% *}"
  if [[ -n "$only" && "$only" != "$test_name" ]]; then
    continue
  fi
  count=$((count + 1))
  name="$(echo "${run# }" | sed 's/^+//; s/ +/,/g')"
  log="$log_dir/$name.log"
  start=$(date +%s%N)
  case_arg=""
  if [[ -n "$cases" ]]; then
    case_arg="+case=$cases/$test_name"
  fi
  set +e
  "$build/skip_engine_tb" $run $case_arg $extra $random_start $period > "$log" 2>&1
  status=$?
  set -e
  tenths=$((($(date +%s%N) - start) / 100000000))
  # Verilator's closing report follows the bench's own last line
  last="$(grep -vE '^- |^FIGURE |^[[:space:]]*$' "$log" | tail -n 1)"
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict="pass"
  else
    verdict="FAIL"
    failures=$((failures + 1))
  fi
  printf '%-24s %-5s %4d.%d s  %s\n' "$name" "$verdict" $((tenths / 10)) $((tenths % 10)) "$(grep -m1 'BENCH FAIL' "$log" || grep -m1 -E '%Error|Assertion failed' "$log" || grep '^FIGURE' "$log" | tr '\n' ' ')"
done
tenths=$((($(date +%s%N) - total_start) / 100000000))

if [[ $count -eq 0 ]]; then
  echo "run_bench: no run is named $only" >&2
  exit 2
fi
printf 'run_bench: %d runs, %d failed, %d.%d s\n' "$count" "$failures" $((tenths / 10)) $((tenths % 10))
[[ $failures -eq 0 ]]
