# Global-route parasitic estimate against the extraction of the same routed layout
#
# Usage: DB=build/flow/5_2_detail_route.odb GUIDE=build/flow/5_1_route.guide \
#          SPEF=build/flow/5_2_detail_route.spef OUT=build/rc/before BUILD=build/flow \
#          FLOW_HOME=/opt/orfs/flow [RC=flow/wire_rc.tcl] \
#          openroad -exit -no_init -threads 4 scripts/rc_correlation.tcl
#
# One session: both corners, the routed database, func.sdc, the layer RC of the global
# route stage (the platform's setRC.tcl and clock wires at M5, or the file RC names), the
# global route's guides, then
#   1. the routed wires of every net from the database: length per layer, vias per cut;
#   2. the estimate (estimate_parasitics -global_routing), written as a SPEF;
#   3. the extraction (read_spef -corner slow and -corner fast of SPEF);
#   4. the estimate again, which must give the slack of step 2;
# with worst slack, TNS and violators, the worst 200 setup endpoints at SS and the worst
# 200 hold endpoints at FF of either (scan_en held at 0 as func.sdc sets it) split into
# data path, launch and capture clock, and the clock arrival of every register and memory
# clock pin. read_guides cannot feed the estimate (GRT-0008 in this version), which the
# script checks; it then drops the routed wires in memory, never on disk, and runs
# global_route again with the settings of flow/global_route.tcl.
# The dumps go to OUT; the embedded analysis at the end turns them into the tables
# (OUT/tables.txt) and the per-layer least-squares fit (OUT/fit_wire_rc.tcl).
set t_start [clock seconds]
foreach var {DB GUIDE SPEF OUT BUILD FLOW_HOME} {
  if {![info exists ::env($var)]} {
    puts "FAIL set $var"
    exit 1
  }
}
set out $::env(OUT)
file mkdir $out
proc elapsed {} { return [expr {[clock seconds] - $::t_start}] }
proc stamp {what} { puts [format "RC %4d s %s" [elapsed] $what] }

source flow/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source constraints/func.sdc
if {[info exists ::env(RC)] && $::env(RC) ne ""} {
  set rc_source $::env(RC)
  source $::env(RC)
} else {
  set rc_source "$platform/setRC.tcl + set_wire_rc -clock -layer M5"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
stamp "loaded; layer RC from $rc_source"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Layer RC as the estimator sees it (tech layers after set_layer_rc), per um and per cut
set f [open $out/layer_rc.tsv w]
puts $f "layer\ttype\tres_kohm_per_um\tcap_ff_per_um"
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    set width [expr {double([$layer getWidth]) / $dbu}]
    puts $f [format "%s\tROUTING\t%.6g\t%.6g" [$layer getName] \
      [expr {[$layer getResistance] / $width / 1000.0}] \
      [expr {([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]) * 1000.0}]]
  } elseif {$type eq "CUT" && [regexp {^V[1-7]$} [$layer getName]]} {
    puts $f [format "%s\tCUT\t%.6g\t0" [$layer getName] [expr {[$layer getResistance] / 1000.0}]]
  }
}
close $f

# 1. Routed wires: length (um, centre line) per metal and vias per cut layer
# Clock nets: the nets of the register and memory clock pins and every net the tree
# builder marked as a clock
set clock_nets {}
foreach pin [sta::all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} { dict set clock_nets [get_full_name $net] 1 }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
puts "RC [dict size $clock_nets] clock nets"
set pitr [odb::dbWirePathItr]
set wpath [odb::dbWirePath]
set wshape [odb::dbWirePathShape]
set f [open $out/routed_wires.tsv w]
puts $f "net\tclock\tpins\tM1\tM2\tM3\tM4\tM5\tM6\tM7\tV1\tV2\tV3\tV4\tV5\tV6\tV7"
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  array unset len
  array unset via
  foreach l {1 2 3 4 5 6 7} { set len($l) 0; set via($l) 0 }
  $pitr begin $wire
  while {[$pitr getNextPath $wpath]} {
    while {[$pitr getNextShape $wshape]} {
      set shape [odb::dbWirePathShape_shape_get $wshape]
      if {[$shape isVia]} {
        set v [$shape getTechVia]
        if {$v eq "NULL"} { set v [$shape getVia] }
        set level [[$v getBottomLayer] getRoutingLevel]
        if {$level >= 1 && $level <= 7} { incr via($level) }
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level >= 1 && $level <= 7} { incr len($level) [$shape getLength] }
      }
    }
  }
  set name [$net getName]
  set line [list $name [dict exists $clock_nets $name] [llength [$net getITerms]]]
  foreach l {1 2 3 4 5 6 7} { lappend line [expr {double($len($l)) / $dbu}] }
  foreach l {1 2 3 4 5 6 7} { lappend line $via($l) }
  puts $f [join $line "\t"]
  incr routed
}
close $f
stamp "routed wires of $routed nets written"

# Timing figures of the parasitics in place
proc slack_summary {tag} {
  set f [open $::out/summary.tsv a]
  foreach {delay scene} {max slow min fast} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach pe $paths { set tns [expr {$tns + [$pe slack]}] }
    set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
    set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] * 1e12 : 0}]
    set line [format "%s\t%s\t%s\t%.2f\t%.2f\t%d" $tag [expr {$delay eq "max" ? "setup" : "hold"}] \
      $scene $wns [expr {$tns * 1e12}] [llength $paths]]
    puts $f $line
    puts "RC slack $line"
  }
  close $f
}

# Endpoints: the worst n at SS (setup) or FF (hold), names only
proc worst_endpoints {delay scene n} {
  set names {}
  foreach pe [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $n \
                -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_full_name [$pe pin]]
  }
  return $names
}

# Worst path to each endpoint: slack, launch clock latency, data path delay, capture clock
# latency, required time less the capture edge (capture latency, uncertainty, CRPR and the
# check), in ps
proc endpoint_table {tag delay scene pins} {
  set f [open $::out/endpoints.tsv a]
  set period [[sta::find_clock clk] period]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set pe [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
    if {$pe eq ""} continue
    set edge [expr {$delay eq "max" ? $period : 0.0}]
    # The path's first point is the launching clock pin (or the input port): its arrival
    # is the launch clock's, the rest up to the endpoint is the data path.
    if {[catch {
      set first [lindex [get_property $pe points] 0]
      set start [get_full_name [get_property $first pin]]
      set launch [get_property $first arrival]
      if {abs($launch) < 1e-6} { set launch [expr {$launch * 1e12}] }
    }]} {
      set start ""
      set launch [expr {[$pe source_clk_latency] * 1e12}]
    }
    set arrival [expr {[$pe data_arrival_time] * 1e12}]
    set required [expr {[$pe data_required_time] * 1e12}]
    puts $f [join [list $tag [expr {$delay eq "max" ? "setup" : "hold"}] $name \
      [format %.3f [expr {[$pe slack] * 1e12}]] \
      [format %.3f $launch] \
      [format %.3f [expr {$arrival - $launch}]] \
      [format %.3f [expr {[$pe target_clk_delay] * 1e12}]] \
      [format %.3f [expr {$required - $edge * 1e12}]] \
      $start] "\t"]
  }
  close $f
}

# Nets along the worst path to each of the first n endpoints (driver pins' nets)
proc path_nets {delay scene pins n} {
  set f [open $::out/path_nets.tsv a]
  foreach name [lrange $pins 0 [expr {$n - 1}]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set pe [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
    if {$pe eq "" || [catch {get_property $pe points} points]} continue
    set seen {}
    foreach point $points {
      set p [get_property $point pin]
      if {[get_property $p direction] ne "output" && ![$p is_top_level_port]} continue
      set net [get_nets -quiet -of_objects $p]
      if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      puts $f [join [list [expr {$delay eq "max" ? "setup" : "hold"}] $name [get_full_name $net]] "\t"]
    }
  }
  close $f
}

# Clock arrival (mean of early and late, as the SDC's port budgets use it) at every
# register and memory clock pin, per corner, in ps
proc clock_table {tag} {
  lassign [::clock_arrival::measure clk] name pins means
  set memories {}
  foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    dict set memories [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == clk"]] 1
  }
  set f [open $::out/clock.tsv a]
  dict for {pin corners} $pins {
    set pname [get_full_name $pin]
    dict for {corner time} $corners {
      puts $f [join [list $tag $pname [dict exists $memories $pname] $corner \
        [format %.3f [expr {$time * 1e12}]]] "\t"]
    }
  }
  # memories that measure leaves out
  foreach pname [dict keys $memories] {
    if {[dict exists $pins [get_pins $pname]]} continue
    set pin [get_pins $pname]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals clk]} {
      dict for {corner time} [dict get $arrivals clk] {
        puts $f [join [list $tag $pname 1 $corner [format %.3f [expr {$time * 1e12}]]] "\t"]
      }
    }
  }
  close $f
}

foreach file {summary.tsv endpoints.tsv clock.tsv path_nets.tsv} {
  set f [open $out/$file w]
  switch $file {
    summary.tsv { puts $f "parasitics\tcheck\tcorner\twns_ps\ttns_ps\tviolators" }
    endpoints.tsv { puts $f "parasitics\tcheck\tendpoint\tslack_ps\tlaunch_clock_ps\tdata_path_ps\tcapture_clock_ps\trequired_less_edge_ps\tstartpoint" }
    clock.tsv { puts $f "parasitics\tpin\tmemory\tcorner\tarrival_ps" }
    path_nets.tsv { puts $f "check\tendpoint\tnet" }
  }
  close $f
}

# The analysis, in Python (numpy): reads the dumps of OUT and the two SPEFs, writes
# OUT/tables.txt, OUT/endpoint_compare.tsv and the fit, OUT/fit_wire_rc.tcl.
proc set_analysis_py {} {
  return {import sys, os, re, math, collections
import numpy as np

out = sys.argv[1]
ext_spef = sys.argv[2]
est_spef_arg = sys.argv[3] if len(sys.argv) > 3 else ""
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
lines_out = []


def emit(s=""):
    lines_out.append(s)


def norm(name):
    return name.replace("\\", "")


def read_tsv(path):
    with open(path) as f:
        head = f.readline().rstrip("\n").split("\t")
        return [dict(zip(head, l.rstrip("\n").split("\t"))) for l in f if l.strip()]


def parse_spef(path):
    """Per net: total cap (fF), coupling part, total R (ohm), wire-only Elmore delay to the
    worst sink (ps), number of resistors."""
    cunit, runit = 1.0, 1.0
    names = {}
    nets = {}
    cur = None
    section = None
    with open(path) as f:
        for line in f:
            if not line or line[0] == "\n":
                continue
            if line[0] == "*":
                tok = line.split()
                key = tok[0]
                if key == "*C_UNIT":
                    cunit = float(tok[1]) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[tok[2].upper()]
                elif key == "*R_UNIT":
                    runit = float(tok[1]) * {"OHM": 1.0, "KOHM": 1e3}[tok[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    name = names.get(tok[1], tok[1])
                    cur = {"ctot": float(tok[2]) * cunit, "cc": 0.0, "cg": 0.0, "r": 0.0,
                           "nres": 0, "caps": collections.defaultdict(float), "res": [], "coupling": [],
                           "drv": None, "sinks": []}
                    nets[norm(name)] = cur
                    section = None
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    section = None
                    cur = None
                elif section == "map" and len(tok) == 2:
                    names[tok[0]] = tok[1]
                elif section == "conn" and key in ("*I", "*P"):
                    node, d = tok[1], tok[2]
                    if (key == "*I" and d == "O") or (key == "*P" and d == "I"):
                        cur["drv"] = node
                    else:
                        cur["sinks"].append(node)
                continue
            if cur is None:
                continue
            tok = line.split()
            if section == "cap":
                if len(tok) == 3:
                    v = float(tok[2]) * cunit
                    cur["cg"] += v
                    cur["caps"][tok[1]] += v
                elif len(tok) == 4:
                    v = float(tok[3]) * cunit
                    cur["cc"] += v
                    cur["coupling"].append((tok[1], tok[2], v))
            elif section == "res" and len(tok) == 4:
                v = float(tok[3]) * runit
                cur["r"] += v
                cur["nres"] += 1
                cur["res"].append((tok[1], tok[2], v))
    result = {}
    for name, n in nets.items():
        result[name] = {"ctot": n["ctot"], "cc": n["cc"], "cg": n["cg"], "r": n["r"],
                        "elmore": elmore(n)}
    return result


def elmore(n):
    if not n["res"] or n["drv"] is None:
        return 0.0
    adj = collections.defaultdict(list)
    for a, b, r in n["res"]:
        adj[a].append((b, r))
        adj[b].append((a, r))
    root = n["drv"]
    if root not in adj:
        return 0.0
    order, parent, pres = [root], {root: None}, {root: 0.0}
    i = 0
    while i < len(order):
        u = order[i]
        i += 1
        for v, r in adj[u]:
            if v not in parent:
                parent[v] = u
                pres[v] = r
                order.append(v)
    down = {u: n["caps"].get(u, 0.0) for u in order}
    for a, b, v in n["coupling"]:
        # a coupling capacitor is grounded at the node of this net, whichever side it is
        if a in down:
            down[a] += v
        elif b in down:
            down[b] += v
    for u in reversed(order):
        p = parent[u]
        if p is not None:
            down[p] += down[u]
    delay = {root: 0.0}
    for u in order[1:]:
        delay[u] = delay[parent[u]] + pres[u] * down[u]
    worst = 0.0
    for s in n["sinks"]:
        if s in delay:
            worst = max(worst, delay[s])
    return worst * 1e-3  # ohm * fF = fs


def pct(values, q):
    if not values:
        return float("nan")
    return float(np.percentile(np.array(values), q))


def table(head, rows, fmt=None):
    widths = [max(len(str(h)), *(len(str(r[i])) for r in rows)) if rows else len(str(h))
              for i, h in enumerate(head)]
    sep = "  ".join("=" * w for w in widths)
    emit(sep)
    emit("  ".join(str(h).ljust(w) for h, w in zip(head, widths)))
    emit(sep)
    for r in rows:
        emit("  ".join(str(c).ljust(w) for c, w in zip(r, widths)))
    emit(sep)


def guide_lengths(path):
    """Per net, per layer: length of the global route segments (gcell centre to centre),
    from a guide file of write_guides, in um (DBU 1000)."""
    res = {}
    cur = None
    boxes = []
    with open(path) as f:
        for line in f:
            t = line.split()
            if not t:
                continue
            if t[0] == "(":
                boxes = []
            elif t[0] == ")":
                res[norm(cur)] = boxes
            elif len(t) == 1:
                cur = t[0]
            elif len(t) == 5:
                boxes.append((int(t[0]), int(t[1]), int(t[2]), int(t[3]), t[4]))
    # gcell size: the most common short side of a box
    sides = collections.Counter(min(b[2] - b[0], b[3] - b[1]) for bl in list(res.values())[:2000] for b in bl)
    g = sides.most_common(1)[0][0]
    lengths = {}
    for name, bl in res.items():
        d = dict.fromkeys(LAYERS, 0.0)
        for x0, y0, x1, y1, layer in bl:
            if layer in d:
                d[layer] += (max(x1 - x0, y1 - y0) - g) / 1000.0
        lengths[name] = d
    return lengths, g / 1000.0


# ---------------------------------------------------------------- inputs
routed = {}
for r in read_tsv(os.path.join(out, "routed_wires.tsv")):
    routed[norm(r["net"])] = r
layer_rc = {r["layer"]: r for r in read_tsv(os.path.join(out, "layer_rc.tsv"))}
ext = parse_spef(ext_spef)
est_spef = est_spef_arg
if not est_spef:
    cands = sorted(p for p in os.listdir(out) if p.startswith("estimate") and p.endswith(".spef"))
    slow = [p for p in cands if "slow" in p]
    est_spef = os.path.join(out, (slow or cands)[0])
est = parse_spef(est_spef)
guide = os.path.join(out, "global_route_again.guide")
glen, gcell = guide_lengths(guide) if os.path.exists(guide) else ({}, 0.0)

emit("Estimate against extraction on one routed layout")
emit("Output of scripts/rc_correlation.tcl (embedded analysis). Estimate: %s; extraction: %s"
     % (os.path.basename(est_spef), ext_spef))
emit()

# ---------------------------------------------------------------- slack summary
emit("Worst slack (ps), TNS (ps) and violating endpoints; setup at slow, hold at fast")
rows = []
for r in read_tsv(os.path.join(out, "summary.tsv")):
    rows.append([r["parasitics"], r["check"], r["corner"], r["wns_ps"], r["tns_ps"], r["violators"]])
table(["parasitics", "check", "corner", "WNS", "TNS", "violators"], rows)
emit()

# ---------------------------------------------------------------- endpoints
ep = collections.defaultdict(dict)
for r in read_tsv(os.path.join(out, "endpoints.tsv")):
    ep[(r["check"], r["endpoint"])][r["parasitics"]] = r
lists = collections.defaultdict(list)
for r in read_tsv(os.path.join(out, "worst_endpoints.tsv")):
    lists[r["list"]].append(r["endpoint"])
endpoint_rows = []
residuals = {}
for check, key in (("setup", "ext_setup"), ("hold", "ext_hold")):
    comps = collections.defaultdict(list)
    for name in lists[key]:
        d = ep.get((check, name), {})
        if "estimate" not in d or "extraction" not in d:
            continue
        a, b = d["estimate"], d["extraction"]
        f = lambda k: float(a[k]) - float(b[k])
        comps["opt"].append(f("slack_ps"))
        comps["data"].append(f("data_path_ps"))
        comps["launch"].append(f("launch_clock_ps"))
        comps["capture"].append(f("capture_clock_ps"))
        comps["req"].append(f("required_less_edge_ps"))
        comps["ext"].append(float(b["slack_ps"]))
        comps["est"].append(float(a["slack_ps"]))
        endpoint_rows.append((check, name, a, b))
    residuals[check] = comps["opt"]
    emit("%s: worst %d endpoints of the extraction (%s corner), estimate minus extraction (ps); "
         "optimism = estimated slack - extracted slack" % (check, len(comps["opt"]), "slow" if check == "setup" else "fast"))
    rows = []
    for label, k in (("slack, extracted", "ext"), ("slack, estimated", "est"), ("optimism", "opt"),
                     ("data path delay", "data"), ("launch clock arrival", "launch"),
                     ("capture clock arrival", "capture"), ("required time (capture, CRPR, check)", "req")):
        v = comps[k]
        rows.append([label, "%.1f" % np.mean(v), "%.1f" % pct(v, 50), "%.1f" % pct(v, 5), "%.1f" % pct(v, 95),
                     "%.1f" % min(v), "%.1f" % max(v)])
    table(["figure", "mean", "median", "p5", "p95", "min", "max"], rows)
    emit("optimistic endpoints: %d of %d; optimism at the worst extracted endpoint: %.1f ps"
         % (sum(1 for x in comps["opt"] if x > 0), len(comps["opt"]), comps["opt"][0] if comps["opt"] else float("nan")))
    emit()
    emit("%s: the 15 worst extracted endpoints" % check)
    rows = []
    for c, name, a, b in [e for e in endpoint_rows if e[0] == check][:15]:
        rows.append([name[-48:], b["slack_ps"], a["slack_ps"], "%.1f" % (float(a["slack_ps"]) - float(b["slack_ps"])),
                     "%.1f" % (float(a["data_path_ps"]) - float(b["data_path_ps"])),
                     "%.1f" % (float(a["launch_clock_ps"]) - float(b["launch_clock_ps"])),
                     "%.1f" % (float(a["capture_clock_ps"]) - float(b["capture_clock_ps"]))])
    table(["endpoint", "ext", "est", "optimism", "d data", "d launch", "d capture"], rows)
    emit()
with open(os.path.join(out, "endpoint_compare.tsv"), "w") as f:
    f.write("check\tendpoint\tslack_est\tslack_ext\tdata_est\tdata_ext\tlaunch_est\tlaunch_ext\tcapture_est\tcapture_ext\treq_est\treq_ext\tstart\n")
    for c, name, a, b in endpoint_rows:
        f.write("\t".join([c, name, a["slack_ps"], b["slack_ps"], a["data_path_ps"], b["data_path_ps"],
                           a["launch_clock_ps"], b["launch_clock_ps"], a["capture_clock_ps"], b["capture_clock_ps"],
                           a["required_less_edge_ps"], b["required_less_edge_ps"], b["startpoint"]]) + "\n")

# ---------------------------------------------------------------- per net
per_net = []
for name, r in routed.items():
    if name not in ext or name not in est:
        continue
    L = np.array([float(r[l]) for l in LAYERS])
    V = np.array([float(r[v]) for v in CUTS])
    g = glen.get(name)
    G = np.array([g[l] for l in LAYERS]) if g else np.zeros(7)
    per_net.append((name, int(r["clock"]), L, V, G, est[name], ext[name]))
emit("Per net: %d nets in the routed database, the estimate and the extraction" % len(per_net))
emit()


def group_rows(key):
    groups = collections.defaultdict(list)
    for n in per_net:
        if n[2].sum() <= 0:
            continue
        groups[key(n)].append(n)
    rows = []
    for k in sorted(groups):
        g = groups[k]
        ce = sum(n[5]["ctot"] for n in g)
        cx = sum(n[6]["ctot"] for n in g)
        cc = sum(n[6]["cc"] for n in g)
        re_ = sum(n[5]["r"] for n in g)
        rx = sum(n[6]["r"] for n in g)
        ee = sum(n[5]["elmore"] for n in g)
        ex = sum(n[6]["elmore"] for n in g)
        lr = sum(n[2].sum() for n in g)
        lg = sum(n[4].sum() for n in g)
        rows.append([k, len(g), "%.0f" % lr, "%.0f" % lg, "%.2f" % (lr / lg if lg else float("nan")),
                     "%.3f" % (ce / len(g)), "%.3f" % (cx / len(g)), "%.2f" % (cx / ce if ce else float("nan")),
                     "%.0f%%" % (100 * cc / cx if cx else 0),
                     "%.0f" % (re_ / len(g)), "%.0f" % (rx / len(g)), "%.2f" % (rx / re_ if re_ else float("nan")),
                     "%.2f" % (ex / ee if ee else float("nan"))])
    return rows


head = ["group", "nets", "routed um", "guide um", "detour", "C est fF", "C ext fF", "C ext/est", "coupling",
        "R est ohm", "R ext ohm", "R ext/est", "Elmore ext/est"]


def top_layer(n):
    used = [i for i in range(7) if n[2][i] > 0.05]
    return ("clock " if n[1] else "signal ") + ("top " + LAYERS[max(used)] if used else "none")


def bins(n):
    L = n[2].sum()
    for lo, hi in ((0, 5), (5, 10), (10, 20), (20, 50), (50, 100), (100, 1e9)):
        if L < hi:
            return ("clock " if n[1] else "signal ") + ("%3d-%s um" % (lo, "" if hi > 1e8 else "%d" % hi)).strip()


emit("Per net, grouped by the highest metal of the routed wire: sums per group (C wire cap incl. "
     "coupling, R total wire resistance, Elmore wire-only delay to the worst sink; means per net)")
table(head, group_rows(top_layer))
emit()
emit("Per net, grouped by routed length")
table(head, group_rows(bins))
emit()

# ---------------------------------------------------------------- nets on the worst paths
pn_path = os.path.join(out, "path_nets.tsv")
if os.path.exists(pn_path):
    by_net = {n[0]: n for n in per_net}
    paths = collections.defaultdict(list)
    for r in read_tsv(pn_path):
        paths[(r["check"], r["endpoint"])].append(norm(r["net"]))
    for check in ("setup", "hold"):
        rows = []
        for (c, name), nets in paths.items():
            if c != check:
                continue
            sel = [by_net[x] for x in nets if x in by_net]
            if not sel:
                continue
            worst = max(sel, key=lambda n: abs(n[5]["elmore"] - n[6]["elmore"]))
            d = ep.get((check, name), {})
            opt = (float(d["estimate"]["slack_ps"]) - float(d["extraction"]["slack_ps"])) if len(d) == 2 else float("nan")
            rows.append([name[-40:], "%.1f" % opt, len(sel), "%.0f" % sum(n[2].sum() for n in sel),
                         "%.0f" % sum(n[4].sum() for n in sel),
                         "%.1f" % sum(n[5]["ctot"] for n in sel), "%.1f" % sum(n[6]["ctot"] for n in sel),
                         "%.1f" % sum(n[5]["elmore"] for n in sel), "%.1f" % sum(n[6]["elmore"] for n in sel),
                         "%s %.0f/%.0f um %.1f/%.1f ps" % (worst[0][-18:], worst[4].sum(), worst[2].sum(),
                                                     worst[5]["elmore"], worst[6]["elmore"])])
        emit("%s: nets on the worst path of the 20 worst extracted endpoints (sums over the path's nets; "
             "C in fF, wire-only Elmore in ps; est/ext)" % check)
        table(["endpoint", "optimism", "nets", "routed um", "guide um", "C est", "C ext", "Elmore est",
               "Elmore ext", "net of the largest Elmore gap: guide/routed, est/ext"], rows)
        emit()

# ---------------------------------------------------------------- fit
def nnls(A, b, iters=200):
    """Least squares with x >= 0 (active set, Lawson-Hanson)."""
    n = A.shape[1]
    P = []
    x = np.zeros(n)
    w = A.T @ (b - A @ x)
    for _ in range(iters):
        Z = [j for j in range(n) if j not in P]
        if not Z or max(w[j] for j in Z) <= 1e-12 * max(1.0, abs(w).max()):
            break
        j = max(Z, key=lambda j: w[j])
        P.append(j)
        while True:
            s = np.zeros(n)
            s[P] = np.linalg.lstsq(A[:, P], b, rcond=None)[0]
            if all(s[j] > 0 for j in P):
                x = s
                break
            alpha = min(x[j] / (x[j] - s[j]) for j in P if s[j] <= 0)
            x = x + alpha * (s - x)
            P = [j for j in P if x[j] > 1e-15]
        w = A.T @ (b - A @ x)
    return x


def fit(sel, use_guides=False):
    Ls = np.array([n[4] if use_guides else n[2] for n in sel])
    Vs = np.array([n[3] for n in sel])
    C = np.array([n[6]["ctot"] for n in sel])
    R = np.array([n[6]["r"] for n in sel])
    c = nnls(Ls, C)
    AR = np.hstack([Ls, Vs])
    rr = nnls(AR, R)
    cres = C - Ls @ c
    rres = R - AR @ rr
    return c, rr[:7], rr[7:], cres, rres, C, R


signal = [n for n in per_net if not n[1] and n[2].sum() > 0]
clock = [n for n in per_net if n[1] and n[2].sum() > 0]
c_sig, r_sig, v_sig, cres, rres, C, R = fit(signal)
c_clk, r_clk, v_clk, ccres, crres, CC, CR = fit(clock) if len(clock) > 20 else (None,) * 7
c_all, r_all, v_all, *_ = fit(signal + clock)
emit("Least-squares fit of the extraction (all nets with routed wires: %d signal, %d clock) against "
     "the routed length per metal and the vias per cut: C = sum c_l L_l, R = sum r_l L_l + sum r_v N_v"
     % (len(signal), len(clock)))
rows = []
totL = np.array([n[2] for n in signal + clock]).sum(axis=0)
totG = np.array([n[4] for n in signal + clock]).sum(axis=0)
totV = np.array([n[3] for n in signal + clock]).sum(axis=0)
for i, l in enumerate(LAYERS):
    p = layer_rc.get(l, {})
    rows.append([l, "%.0f" % totL[i], "%.0f" % totG[i], "%.2f" % (totL[i] / totG[i] if totG[i] else float("nan")),
                 "%.4f" % float(p.get("cap_ff_per_um", "nan")), "%.4f" % c_all[i], "%.4f" % c_sig[i],
                 "%.4f" % c_clk[i] if c_clk is not None else "-",
                 "%.4f" % float(p.get("res_kohm_per_um", "nan")), "%.4f" % (r_all[i] / 1000),
                 "%.4f" % (r_sig[i] / 1000), "%.4f" % (r_clk[i] / 1000) if r_clk is not None else "-"])
table(["layer", "routed um", "guide um", "routed/guide", "C now fF/um", "C fit", "C fit signal", "C fit clock",
       "R now kohm/um", "R fit", "R fit signal", "R fit clock"], rows)
rows = []
for i, v in enumerate(CUTS):
    p = layer_rc.get(v, {})
    rows.append([v, "%d" % totV[i], "%.4f" % float(p.get("res_kohm_per_um", "nan")), "%.4f" % (v_all[i] / 1000),
                 "%.4f" % (v_sig[i] / 1000), "%.4f" % (v_clk[i] / 1000) if v_clk is not None else "-"])
table(["cut", "vias", "R now kohm", "R fit", "R fit signal", "R fit clock"], rows)
emit("fit residual, signal nets: C %.3f fF rms (%.1f%% of the total), R %.1f ohm rms (%.1f%% of the total)"
     % (math.sqrt(np.mean(cres ** 2)), 100 * abs(cres).sum() / C.sum(), math.sqrt(np.mean(rres ** 2)),
        100 * abs(rres).sum() / R.sum()))
emit()
# Estimate of each net with the present layer RC on the routed lengths: how much of the gap
# is the per-um value and how much the length of the global routes
now_c = np.array([float(layer_rc[l]["cap_ff_per_um"]) for l in LAYERS])
now_r = np.array([float(layer_rc[l]["res_kohm_per_um"]) * 1000 for l in LAYERS])
now_v = np.array([float(layer_rc[v]["res_kohm_per_um"]) * 1000 for v in CUTS])
allnets = signal + clock
sumC_ext = sum(n[6]["ctot"] for n in allnets)
sumC_est = sum(n[5]["ctot"] for n in allnets)
sumC_routed_now = sum(float(n[2] @ now_c) for n in allnets)
sumC_guide_now = sum(float(n[4] @ now_c) for n in allnets)
sumR_ext = sum(n[6]["r"] for n in allnets)
sumR_est = sum(n[5]["r"] for n in allnets)
sumR_routed_now = sum(float(n[2] @ now_r + n[3] @ now_v) for n in allnets)
emit("Totals over all routed nets: wire C extraction %.0f fF, estimate %.0f fF (ratio %.2f); present layer C "
     "on the routed lengths %.0f fF, on the guide lengths %.0f fF" % (sumC_ext, sumC_est, sumC_ext / sumC_est,
                                                                       sumC_routed_now, sumC_guide_now))
emit("wire R extraction %.0f kohm, estimate %.0f kohm (ratio %.2f); present layer and via R on the routed "
     "wires %.0f kohm" % (sumR_ext / 1e3, sumR_est / 1e3, sumR_ext / sumR_est, sumR_routed_now / 1e3))
emit("coupling share of the extracted wire C: %.1f%%" % (100 * sum(n[6]["cc"] for n in allnets) / sumC_ext))
emit()

# Fitted RC written as commands (per um / per cut, in the units of set_layer_rc: kohm and fF)
with open(os.path.join(out, "fit_wire_rc.tcl"), "w") as f:
    # a metal with no routed wire or a cut with no via keeps the value in use
    for i, l in enumerate(LAYERS):
        if totL[i] > 0:
            f.write("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E\n" % (l, r_all[i] / 1000, max(c_all[i], 1e-10)))
        else:
            f.write("set_layer_rc -layer %s -resistance %s -capacitance %s\n" % (l, layer_rc[l]["res_kohm_per_um"], layer_rc[l]["cap_ff_per_um"]))
    for i, v in enumerate(CUTS):
        f.write("set_layer_rc -via %s -resistance %.5E\n" % (v, v_all[i] / 1000 if totV[i] > 0 else float(layer_rc[v]["res_kohm_per_um"])))
    # wire RC for placement: the signal nets' and the clock nets' layer mix
    for kind, sel in (("signal", signal), ("clock", clock)):
        Lsum = np.array([n[2] for n in sel]).sum(axis=0)
        Vsum = np.array([n[3] for n in sel]).sum(axis=0)
        cw = float(Lsum @ np.maximum(c_all, 0)) / Lsum.sum()
        rw = float(Lsum @ r_all + Vsum @ v_all) / Lsum.sum() / 1000
        f.write("set_wire_rc -%s -resistance %.5E -capacitance %.5E\n" % (kind, rw, cw))
np.save(os.path.join(out, "fit.npy"), np.concatenate([c_all, r_all, v_all, c_sig, r_sig, v_sig]))

# ---------------------------------------------------------------- clock arrivals
ck = collections.defaultdict(dict)
for r in read_tsv(os.path.join(out, "clock.tsv")):
    ck[(r["pin"], r["corner"])][r["parasitics"]] = (float(r["arrival_ps"]), r["memory"] == "1")
emit("Clock arrival at the sinks, estimate minus extraction (ps; mean of early and late)")
rows = []
mem_rows = []
for corner in ("slow", "fast"):
    regs, mems, ext_regs, est_regs = [], [], [], []
    for (pin, c), d in ck.items():
        if c != corner or "estimate" not in d or "extraction" not in d:
            continue
        diff = d["estimate"][0] - d["extraction"][0]
        if d["extraction"][1]:
            mems.append((pin, d["estimate"][0], d["extraction"][0], diff))
        else:
            regs.append(diff)
            ext_regs.append(d["extraction"][0])
            est_regs.append(d["estimate"][0])
    rows.append([corner, len(regs), "%.1f" % np.mean(est_regs), "%.1f" % np.mean(ext_regs), "%.1f" % np.mean(regs),
                 "%.1f" % pct(regs, 5), "%.1f" % pct(regs, 95), "%.1f" % min(regs), "%.1f" % max(regs)])
    for pin, a, b, dd in sorted(mems):
        mem_rows.append([corner, pin.replace("/clk", ""), "%.1f" % a, "%.1f" % b, "%.1f" % dd,
                         "%.1f" % (a - np.mean(est_regs)), "%.1f" % (b - np.mean(ext_regs))])
table(["corner", "registers", "mean est", "mean ext", "mean diff", "p5", "p95", "min", "max"], rows)
emit("Memory clock pins")
table(["corner", "memory", "est", "ext", "est-ext", "est from reg mean", "ext from reg mean"], mem_rows)
emit()

# ---------------------------------------------------------------- margins
emit("Residual optimism over the worst 200 extracted endpoints (estimate - extraction, ps)")
rows = []
for check in ("setup", "hold"):
    v = residuals.get(check, [])
    if v:
        rows.append([check, len(v), "%.1f" % np.mean(v), "%.1f" % pct(v, 50), "%.1f" % pct(v, 90),
                     "%.1f" % pct(v, 95), "%.1f" % max(v)])
table(["check", "endpoints", "mean", "median", "p90", "p95", "max"], rows)

with open(os.path.join(out, "tables.txt"), "w") as f:
    f.write("\n".join(lines_out) + "\n")
print("\n".join(lines_out))
}
}

# 2. The global route's guides: does the estimate use them?
set guides_used 0
if {[catch {read_guides $::env(GUIDE)} message]} {
  puts "RC read_guides failed: $message"
} else {
  # A net of two or more pins that the estimate sees routed has wire capacitance; the
  # guides are taken as used when nearly all such nets of a sample have it.
  estimate_parasitics -global_routing
  set wired 0
  set sampled 0
  foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net]] < 2} continue
    if {[catch {sta::Net_wire_capacitance $net [sta::cmd_scene] max} cap]} {
      puts "RC wire capacitance not read: $cap"
      break
    }
    if {$cap > 0.0} { incr wired }
    if {[incr sampled] >= 2000} break
  }
  puts "RC read_guides: $wired of $sampled nets of two or more pins have wire capacitance"
  set guides_used [expr {$sampled > 0 && $wired >= 0.98 * $sampled}]
  set f [open $out/guides_check.txt w]
  puts $f "read_guides $::env(GUIDE), estimate_parasitics -global_routing: $wired of $sampled nets of two or more pins have wire capacitance (GRT-0008: read_guides does not allow parasitics estimation)"
  close $f
}
stamp "guides checked"
if {!$guides_used} {
  # Route again from the same placement with the stage's settings. The routed wires are
  # dropped in memory only (global_route leaves nets with wires alone).
  puts "RC the estimate cannot use the guides read; global_route again (M2-M7, clock M4-M7, adjustment 0.25)"
  $block destroyNetWires
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 100
  write_guides $out/global_route_again.guide
}
stamp "global route"

estimate_parasitics -global_routing -spef_file $out/estimate.spef
stamp "estimate"
slack_summary estimate
set est_setup [worst_endpoints max slow 200]
set est_hold [worst_endpoints min fast 200]
clock_table estimate

# Clock wire RC: the estimate on global routes takes the layer RC of each route segment, and
# set_wire_rc -clock should not change it; checked with a clock wire RC ten times higher.
set clk_probe [lindex [sta::all_registers -clock_pins] 0]
sta::worst_slack_cmd max
set before [::clock_arrival::at_vertex [lindex [$clk_probe vertices] 0] rise]
set_wire_rc -clock -resistance 0.5 -capacitance 1.5
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set after [::clock_arrival::at_vertex [lindex [$clk_probe vertices] 0] rise]
puts "RC clock wire RC x10: [get_full_name $clk_probe] $before -> $after"
set f [open $out/clock_wire_rc_check.txt w]
puts $f "[get_full_name $clk_probe] arrival with the clock wire RC of $rc_source: $before"
puts $f "[get_full_name $clk_probe] arrival with set_wire_rc -clock -resistance 0.5 -capacitance 1.5: $after"
close $f
if {[info exists ::env(RC)] && $::env(RC) ne ""} {
  source $::env(RC)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
stamp "clock wire RC check"

# 3. The extraction
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
stamp "read_spef"
slack_summary extraction
set ext_setup [worst_endpoints max slow 200]
set ext_hold [worst_endpoints min fast 200]
set setup_pins [lsort -unique [concat $ext_setup $est_setup]]
set hold_pins [lsort -unique [concat $ext_hold $est_hold]]
endpoint_table extraction max slow $setup_pins
endpoint_table extraction min fast $hold_pins
clock_table extraction
path_nets max slow $ext_setup 20
path_nets min fast $ext_hold 20
set f [open $out/worst_endpoints.tsv w]
puts $f "list\tendpoint"
foreach {list names} [list est_setup $est_setup est_hold $est_hold ext_setup $ext_setup ext_hold $ext_hold] {
  foreach name $names { puts $f "$list\t$name" }
}
close $f
stamp "extraction tables"

# 4. The estimate again, on the endpoints of both lists
estimate_parasitics -global_routing
slack_summary estimate_again
endpoint_table estimate max slow $setup_pins
endpoint_table estimate min fast $hold_pins
stamp "estimate tables"

# Analysis: tables and the fit, by the Python below
set f [open $out/analysis.py w]
puts -nonewline $f [set_analysis_py]
close $f
if {[catch {exec python3 $out/analysis.py $out $::env(SPEF) 2>@1} result]} {
  puts "RC analysis failed: $result"
} else {
  puts $result
}
stamp "done"
