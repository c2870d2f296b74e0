#!/usr/bin/env bash
# Scan shift simulation of the placed netlist through all eight chains
set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"

usage() {
  cat <<'TEXT'
Usage: scripts/scan_flush.sh [--netlist FILE] [--work DIR] [DATABASE]

Writes the netlist of DATABASE (build/flow/3_3_place.odb when none is given)
with OpenROAD, or takes FILE as it is, traces every chain from scan_out back to
scan_in, builds Verilog models of the ASAP7 cells it uses from the TT liberty
files, and shifts a pattern through all chains with scan_en high under
Verilator. Each scan_out must follow its scan_in delayed by the number of scan
flops on the chain, inverted when the flops and inverters on it are odd in
number. Prints the chain lengths and one PASS or FAIL line, and exits 0 only
on a pass. Everything it writes goes to DIR (build/scan_flush by default).
TEXT
}

database="build/flow/3_3_place.odb"
netlist=""
work="build/scan_flush"
chains=8
while [[ $# -gt 0 ]]; do
  case "$1" in
    --netlist)
      netlist="$2"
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
      database="$1"
      shift
      ;;
  esac
done

start=$SECONDS

fail() {
  echo "scan_flush: FAIL ($1, $((SECONDS - start)) s)"
  exit 1
}

# Tools and inputs
tools=(yosys verilator python3)
if [[ -z "$netlist" ]]; then
  tools+=(openroad)
fi
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
library_dir="${FLOW_HOME:-}/platforms/asap7/lib/NLDM"
[[ -n "${FLOW_HOME:-}" && -d "$library_dir" ]] || fail "no ASAP7 liberty folder under FLOW_HOME"
for f in tb/scan_flush_tb.sv tb/models/*.sv; do
  [[ -f "$f" ]] || fail "no such file $f"
done
mkdir -p "$work"

# Netlist
# We read the database in place and write nothing next to it.
if [[ -z "$netlist" ]]; then
  [[ -f "$database" ]] || fail "no such database $database"
  netlist="$work/netlist.v"
  rm -f "$netlist"
  cat > "$work/write_netlist.tcl" <<TCL
read_db {$(readlink -f "$database")}
write_verilog {$(readlink -f "$netlist")}
TCL
  if ! openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || [[ ! -s "$netlist" ]]; then
    tail -5 "$work/write_netlist.log"
    fail "OpenROAD wrote no netlist from $database"
  fi
fi
[[ -s "$netlist" ]] || fail "no such netlist $netlist"

# Chains
# We walk each chain backwards from scan_out, since every net has one driver while a
# flop output may also feed logic and other buffers.
python3 - "$netlist" "$chains" > "$work/chains.txt" <<'PY'
import re
import sys

netlist_path = sys.argv[1]
chain_count = int(sys.argv[2])

token_pattern = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")
text = re.sub(r"//[^\n]*", "", open(netlist_path).read())
tokens = token_pattern.findall(text)

masters = {}
pins = {}
aliases = {}
position = 0


def take():
    global position
    position += 1
    return tokens[position - 1]


def statement():
    words = []
    while True:
        word = take()
        if word == ";":
            return words
        words.append(word)


# Netlist parse
while position < len(tokens):
    word = take()
    if word in ("module", "input", "output", "inout", "wire", "reg"):
        statement()
    elif word == "endmodule":
        continue
    elif word == "assign":
        words = statement()
        if len(words) == 3 and words[1] == "=":
            aliases[words[0]] = words[2]
    else:
        name = take()
        take()
        masters[name] = word
        pins[name] = {}
        while True:
            symbol = take()
            if symbol == ")":
                break
            if symbol != ".":
                continue
            pin = take()
            take()
            expression = []
            level = 1
            while True:
                part = take()
                if part == "(":
                    level += 1
                elif part == ")":
                    level -= 1
                    if level == 0:
                        break
                expression.append(part)
            if len(expression) == 1:
                pins[name][pin] = expression[0]
        statement()

drivers = {}
for name, connections in pins.items():
    for pin, net in connections.items():
        if pin in ("Y", "QN", "GCLK", "H", "L"):
            drivers[net] = name

# Masters, and those without a single connected pin
connected = set(masters[name] for name in masters if pins[name])
for master in sorted(set(masters.values())):
    print("master", master, "cell" if master in connected else "physical")

# Backward walk
on_chain = {}
for chain in range(chain_count):
    net = "scan_out[%d]" % chain
    flops = []
    inverters = 0
    seen = set()
    problem = ""
    while net != "scan_in[%d]" % chain:
        if net.startswith("scan_in["):
            problem = "reaches %s" % net
            break
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            problem = "net %s has no cell driver" % net
            break
        name = drivers[net]
        if name in seen:
            problem = "loops at %s" % name
            break
        seen.add(name)
        master = masters[name]
        if master.startswith("SDFH"):
            flops.append(name)
            net = pins[name].get("SI", "unconnected SI of " + name)
        elif master.startswith(("BUF", "HB")):
            net = pins[name].get("A", "unconnected A of " + name)
        elif master.startswith("INV"):
            inverters += 1
            net = pins[name].get("A", "unconnected A of " + name)
        else:
            problem = "net %s is driven by %s (%s)" % (net, name, master)
            break
    for flop in flops:
        on_chain.setdefault(flop, []).append(chain)
    if problem:
        print("broken", chain, len(flops), problem)
    else:
        print("chain", chain, len(flops), inverters, (len(flops) + inverters) % 2)

scan_flops = [name for name, master in masters.items() if master.startswith("SDFH")]
missing = sum(1 for name in scan_flops if name not in on_chain)
shared = sum(1 for chains in on_chain.values() if len(chains) > 1)
print("flops", len(scan_flops), missing, shared)
PY
[[ $? -eq 0 ]] || fail "cannot parse $netlist"

problems=0
while read -r kind chain count reason; do
  echo "scan_flush: chain $chain is broken after $count flops, $reason"
  problems=$((problems + 1))
done < <(grep '^broken ' "$work/chains.txt")
flop_total=0
flops_missing=0
flops_shared=0
read -r _ flop_total flops_missing flops_shared < <(grep '^flops ' "$work/chains.txt")
if [[ "$flop_total" -eq 0 ]]; then
  fail "no scan flops in $netlist"
fi
if [[ "$flops_missing" -ne 0 || "$flops_shared" -ne 0 ]]; then
  echo "scan_flush: $flops_missing of $flop_total scan flops on no chain, $flops_shared on more than one"
  problems=$((problems + 1))
fi

# Cell models
# Cells come from the TT liberty files of their threshold voltage. The clock gate and the
# memories take the project's own models, and cells with no pins an empty module.
own_models=()
for f in tb/models/*.sv; do
  own_models+=("$(basename "$f" .sv)")
done
liberty_cells=()
physical_cells=()
declare -A flavours=()
while read -r _ master kind; do
  if [[ " ${own_models[*]} " == *" $master "* ]]; then
    continue
  fi
  if [[ "$kind" == physical ]]; then
    physical_cells+=("$master")
    continue
  fi
  liberty_cells+=("$master")
  case "$master" in
    *_ASAP7_75t_SL) flavours[SLVT]=1 ;;
    *_ASAP7_75t_L) flavours[LVT]=1 ;;
    *_ASAP7_75t_R) flavours[RVT]=1 ;;
    *) fail "no model for $master" ;;
  esac
done < <(grep '^master ' "$work/chains.txt")

libraries=()
for flavour in "${!flavours[@]}"; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    library="$(ls "$library_dir"/asap7sc7p5t_${family}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -n 1)"
    [[ -n "$library" ]] || fail "no TT liberty file for $family $flavour"
    libraries+=("$library")
  done
done

{
  for library in "${libraries[@]}"; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "select ${liberty_cells[*]}"
  echo "write_verilog -noattr -selected $work/cells.v"
} > "$work/cells.ys"
rm -f "$work/cells.v"
yosys -q -l "$work/cells.log" -s "$work/cells.ys" > /dev/null 2>&1 || fail "Yosys could not write the cell models, see $work/cells.log"
for master in "${liberty_cells[@]}"; do
  grep -q "^module $master(" "$work/cells.v" || fail "no liberty model for $master"
done
: > "$work/physical.v"
for master in "${physical_cells[@]}"; do
  printf 'module %s;\nendmodule\n' "$master" >> "$work/physical.v"
done

# Build
threads="$(nproc)"
if [[ "$threads" -gt 8 ]]; then
  threads=8
fi
rm -rf "$work/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-COMBDLY \
      --timescale 1ns/1ps --x-assign unique --x-initial unique \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --top-module scan_flush_tb -Mdir "$work/obj" -o scan_flush_tb -j "$threads" \
      tb/scan_flush_tb.sv "$netlist" "$work/cells.v" "$work/physical.v" tb/models/*.sv \
      > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -10
  fail "Verilator could not build the netlist, see $work/build.log"
fi
if grep -q '%Warning-MULTIDRIVEN' "$work/build.log"; then
  grep -A1 '%Warning-MULTIDRIVEN' "$work/build.log" | head -6
  problems=$((problems + 1))
  echo "scan_flush: nets with more than one driver, see $work/build.log"
fi

# Shift
# We run the longest chain plus the whole pattern, with a little slack for a chain that is
# longer than the netlist says.
plusargs=()
longest=0
while read -r _ chain count inverters inverted; do
  plusargs+=("+length$chain=$count" "+invert$chain=$inverted")
  if [[ "$count" -gt "$longest" ]]; then
    longest="$count"
  fi
done < <(grep '^chain ' "$work/chains.txt")
if [[ "$longest" -eq 0 ]]; then
  longest=$((flop_total / chains * 2))
fi
cycles=$((longest + 384 + 64))
timeout 120 "$work/obj/scan_flush_tb" "${plusargs[@]}" "+cycles=$cycles" +verilator+rand+reset+2 +verilator+seed+11 \
  > "$work/run.log" 2>&1
status=$?
grep -E '^scan_flush:' "$work/run.log"
verdict="$(grep -E '^SCAN (PASS|FAIL)' "$work/run.log" | tail -n 1)"

[[ $status -eq 0 ]] || fail "simulation exited with status $status, see $work/run.log"
[[ -n "$verdict" ]] || fail "no verdict from the simulation, see $work/run.log"
lengths="$(grep '^chain ' "$work/chains.txt" | awk '{print $3}' | sort -n | uniq | paste -sd/ -)"
if [[ "$verdict" == "SCAN PASS" && $problems -eq 0 ]]; then
  echo "scan_flush: PASS (8 chains, $flop_total scan flops, chain lengths $lengths, $((SECONDS - start)) s)"
  exit 0
fi
if [[ "$verdict" != "SCAN PASS" ]]; then
  fail "${verdict#SCAN FAIL: } differ from the netlist"
fi
fail "$problems problems in the netlist"
