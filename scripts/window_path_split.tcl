# Window read path split: u_window.s3_* registers and the window banks to u_window_align.pred
#
# Usage: DB=<.odb> [SPEF=<.spef>] [CLOCK=propagated] [PATHS=100] [REPORT=<file>] \
#          BUILD=<folder> FLOW_HOME=/opt/orfs/flow \
#          openroad -exit -no_init -threads 4 scripts/window_path_split.tcl
#
# At the slow corner (flow/libraries.tcl). With SPEF the database is taken as clocked and
# routed: ::clock_tree_built is set before the SDC, so the clock is propagated, and the
# SPEF gives the parasitics. Without SPEF the clock is ideal and the parasitics are the
# placement estimate, as in flow/detail_place.tcl, so that placed databases compare with
# the 3_3_place figures. CLOCK=propagated without SPEF times a database after the clock
# tree on placement parasitics with the propagated clock. REPORT names a file that gets
# the raw path reports.
#
# Two sets of paths: (A) the worst PATHS setup paths ending at the D pins of
# u_window_align.pred*, one per endpoint; (B) the worst PATHS from the window banks'
# outputs to the same pins. Each path is split into
#   skew   capture minus launch clock arrival (0 with an ideal clock)
#   crpr   clock reconvergence pessimism credit
#   c2q    clock to Q of the launching register, or the bank's access time
#   wire   sum of the net delays, driver pin to load pin, over the path
#   hop    the largest single net delay (the long wire), with its driver-load distance
#          and the net's half perimeter
#   logic  sum of the combinational cell delays (the shifter, buffers included)
#   setup  library setup time of the pred register
# so that slack = period - uncertainty + skew + crpr - c2q - wire - logic - setup.
# The cells of each path are placed against the banks; the worst path is listed cell by cell.
set t0 [clock seconds]
source flow/libraries.tcl
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "FAIL no database: set DB"
  exit 1
}
read_db $::env(DB)
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
set propagated [expr {$routed || ([info exists ::env(CLOCK)] && $::env(CLOCK) eq "propagated")}]
if {$propagated} {
  set ::clock_tree_built 1
}
source constraints/func.sdc
source $platform/setRC.tcl
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set npaths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 100}]
set period 937.5
puts [format "Loaded %s (%s, %s clock) in %d s" $::env(DB) [expr {$routed ? "SPEF $::env(SPEF)" : "placement parasitics"}] \
  [expr {$propagated ? "propagated" : "ideal"}] [expr {[clock seconds] - $t0}]]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Banks and regions
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set banks $index [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
set bank_cells [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
foreach index [lsort -integer [dict keys $banks]] {
  puts [format "bank %d: %.2f %.2f %.2f %.2f" $index {*}[dict get $banks $index]]
}
# Bank pair k is banks 2k (west, pins east) and 2k+1 (east, pins west); its channel lies between.
proc region {x y} {
  global banks
  set best ""
  foreach pair {0 1 2 3} {
    lassign [dict get $banks [expr {2 * $pair}]] ax0 ay0 ax1 ay1
    lassign [dict get $banks [expr {2 * $pair + 1}]] bx0 by0 bx1 by1
    if {$x >= $ax1 && $x <= $bx0 && $y >= $ay0 && $y <= $ay1} {
      return "channel of pair $pair"
    }
    if {($x >= $ax0 && $x <= $ax1 || $x >= $bx0 && $x <= $bx1) && $y >= $ay0 && $y <= $ay1} {
      return "inside a bank of pair $pair"
    }
  }
  lassign [dict get $banks 0] x0 up_y0 - up_y1
  lassign [dict get $banks 4] - lo_y0 - lo_y1
  lassign [dict get $banks 3] - - east -
  if {$x > $east} { return [format "east of the banks (+%.0f um)" [expr {$x - $east}]] }
  if {$x < $x0} { return "west of the banks" }
  if {$y > $lo_y1 && $y < $up_y0} { return "row gap" }
  if {$y >= $up_y1} { return [format "north of the upper row (+%.0f um)" [expr {$y - $up_y1}]] }
  if {$y <= $lo_y0} { return [format "south of the lower row (-%.0f um)" [expr {$lo_y0 - $y}]] }
  # Between two pairs of one row
  return "between pairs"
}

# odb objects by the names of the report
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc db_iterm {pin_name} {
  set slash [string last / $pin_name]
  set inst [db_inst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}
proc iterm_xy {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# Half perimeter of a net's pins in um (the Tcl binding of dbWire::getLength hands back a
# pointer, not a number, so routed lengths are not read here)
proc net_length {net} {
  global dbu
  set box [$net getTermBBox]
  return [list [expr {([$box dx] + [$box dy]) / $dbu}] hpwl]
}

# Parse one path of a full_clock_expanded report into a dict
proc parse_path {text} {
  set p [dict create points {} start "" end ""]
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  dict set p start $start
  dict set p end $end
  set section launch
  set launch_clk ""
  set capture_clk ""
  set setup 0.0
  set crpr 0.0
  set uncertainty 0.0
  set before_pin 0.0
  set points {}
  set net ""
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> d]} { set setup [expr {-$d}]; continue }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> d]} { set crpr $d; continue }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> d]} {
      set uncertainty [expr {-$d}]
      # With an ideal clock the uncertainty stands before the capture pin, and is in its time.
      if {$section eq "capture" && $capture_clk eq ""} { set before_pin $uncertainty }
      continue
    }
    if {[regexp {^\s+(\S+) \(net\)} $line -> n]} { set net $n; continue }
    if {![regexp {^\s*(\d+\s+)?(-?[\d.]+)?\s+(-?[\d.]+) ([v^]) .*?(\S+) \((\S+)\)\s*$} $line -> fanout delay time edge pin cell]} continue
    if {$delay eq ""} { set delay 0.0 }
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$section eq "launch"} {
      if {$launch_clk eq "" && $inst eq $start} {
        set launch_clk $time
        set points {}
        continue
      }
      if {$launch_clk eq ""} continue
      lappend points [list $pin $cell $delay $time [expr {$fanout ne ""}] $net]
      set net ""
    } elseif {$inst eq $end} {
      set capture_clk $time
    }
  }
  dict set p launch_clk $launch_clk
  dict set p capture_clk $capture_clk
  dict set p setup $setup
  dict set p crpr $crpr
  dict set p uncertainty $uncertainty
  dict set p before_pin $before_pin
  dict set p points $points
  regexp {(-?[\d.]+)\s+slack} $text -> slack
  dict set p slack $slack
  return $p
}

# Split of a parsed path; the capture clock line stands after the uncertainty and CRPR
proc split_path {p} {
  global period
  set points [dict get $p points]
  set c2q [lindex $points 0 2]
  set wire 0.0
  set logic 0.0
  set hop 0.0
  set hop_net ""
  set hop_from ""
  set hop_to ""
  set cells 0
  set buffers 0
  set buffer_delay 0.0
  set previous_out [lindex $points 0 0]
  foreach point [lrange $points 1 end] {
    lassign $point pin cell delay time is_out net
    if {$is_out} {
      set logic [expr {$logic + $delay}]
      incr cells
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        incr buffers
        set buffer_delay [expr {$buffer_delay + $delay}]
      }
      set previous_out $pin
    } else {
      set wire [expr {$wire + $delay}]
      if {$delay > $hop} {
        set hop $delay
        set hop_from $previous_out
        set hop_to $pin
      }
    }
  }
  set launch [dict get $p launch_clk]
  set capture [expr {[dict get $p capture_clk] - $period + [dict get $p before_pin]}]
  set skew [expr {$capture - $launch}]
  dict set p c2q $c2q
  dict set p wire $wire
  dict set p logic $logic
  dict set p hop $hop
  dict set p hop_from $hop_from
  dict set p hop_to $hop_to
  dict set p cells $cells
  dict set p buffers $buffers
  dict set p buffer_delay $buffer_delay
  dict set p mux_delay [expr {$logic - $buffer_delay}]
  dict set p launch $launch
  dict set p capture $capture
  dict set p skew $skew
  dict set p check [expr {$period - [dict get $p uncertainty] + $skew + [dict get $p crpr] - $c2q - $wire - $logic - [dict get $p setup] - [dict get $p slack]}]
  return $p
}

proc hop_length {p} {
  set from [db_iterm [dict get $p hop_from]]
  set to [db_iterm [dict get $p hop_to]]
  if {$from eq "NULL" || $to eq "NULL"} { return [list 0 0 ?] }
  lassign [iterm_xy $from] x0 y0
  lassign [iterm_xy $to] x1 y1
  lassign [net_length [$from getNet]] length kind
  return [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $length $kind]
}

proc median {values} {
  set values [lsort -real $values]
  set n [llength $values]
  if {$n == 0} { return 0 }
  if {$n % 2} { return [lindex $values [expr {$n / 2}]] }
  return [expr {([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}]
}

proc short {name} {
  return [string map {{$_DFF_P_} {} {$_SDFF_PP0_} {} {$_SDFF_PN0_} {} {.u_bank.u_macro} {} u_window_align. a. u_window. w.} $name]
}

# Report, parse, split and print one set of paths
proc analyse {title args} {
  global npaths
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $npaths -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin net fanout} -digits 3 {*}$args
  set text [sta::redirect_string_end]
  # REPORT names a file for the raw path reports
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set f [open $::env(REPORT) a]
    puts $f $text
    close $f
  }
  set chunks {}
  set starts [regexp -all -indices -inline {Startpoint: } $text]
  for {set i 0} {$i < [llength $starts]} {incr i} {
    set from [lindex $starts $i 0]
    set to [expr {$i + 1 < [llength $starts] ? [lindex $starts [expr {$i + 1}] 0] - 1 : [string length $text]}]
    lappend chunks [string range $text $from $to]
  }
  puts "\n== $title: [llength $chunks] paths"
  if {![llength $chunks]} { return {} }
  puts [format "%4s %8s %-24s %-14s %7s %6s %7s %7s %7s %-22s %6s %7s %5s %6s %5s" \
    rank slack start end skew crpr c2q wire hop "hop (manh./length um)" logic cells bufs setup chk]
  set paths {}
  set rank 0
  foreach chunk $chunks {
    set p [split_path [parse_path $chunk]]
    lassign [hop_length $p] manhattan length kind
    dict set p hop_manhattan $manhattan
    dict set p hop_length $length
    lappend paths $p
    incr rank
    puts [format "%4d %8.2f %-24s %-14s %7.2f %6.2f %7.2f %7.2f %7.2f %-22s %6.2f %7d %5d %6.2f %5.2f" \
      $rank [dict get $p slack] [short [dict get $p start]] [short [dict get $p end]] [dict get $p skew] \
      [dict get $p crpr] [dict get $p c2q] [dict get $p wire] [dict get $p hop] \
      [format "%.0f/%.0f %s" $manhattan $length $kind] [dict get $p logic] [dict get $p cells] \
      [dict get $p buffers] [dict get $p setup] [dict get $p check]]
  }
  puts "\n$title, worst and median of [llength $paths] paths (ps; lengths um)"
  puts [format "%-34s %10s %10s" item worst median]
  set worst [lindex $paths 0]
  foreach {key label} {slack slack launch "launch clock arrival" capture "capture clock arrival" skew "skew (capture - launch)" \
      crpr "CRPR credit" c2q "clock to Q / bank access" wire "wire (sum of net delays)" hop "  longest net delay" \
      hop_manhattan "  its driver-load distance" hop_length "  its net length" logic "logic / shifter cells" \
      buffer_delay "  of it buffers/inverters" mux_delay "  of it shifter gates" \
      cells "  cells on the path" buffers "  of them buffers/inverters" setup "setup time"} {
    puts [format "%-34s %10.2f %10.2f" $label [dict get $worst $key] [median [lmap p $paths {dict get $p $key}]]]
  }
  set starts {}
  foreach p $paths {
    regsub {\[\d+\]} [short [dict get $p start]] {[*]} s
    dict incr starts $s
  }
  puts "startpoints: $starts"
  return $paths
}

# Cell by cell listing of a path with the cells' places
proc list_path {p} {
  puts "\nCells of the path [dict get $p start] -> [dict get $p end] (slack [dict get $p slack] ps)"
  puts [format "%-44s %-22s %8s %8s %7s %7s  %s" pin cell delay time x y where]
  set points [concat [list [list [dict get $p start] start 0 [dict get $p launch_clk] 1 ""]] [dict get $p points]]
  foreach point $points {
    lassign $point pin cell delay time is_out net
    set iterm [db_iterm $pin]
    if {$iterm ne "NULL"} {
      lassign [iterm_xy $iterm] x y
    } else {
      set inst [db_inst $pin]
      if {$inst eq "NULL"} { continue }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
    set extra ""
    if {!$is_out && $iterm ne "NULL"} {
      lassign [net_length [$iterm getNet]] length kind
      set extra [format " (net %.1f um %s)" $length $kind]
    }
    puts [format "%-44s %-22s %8.2f %8.2f %7.1f %7.1f  %s%s" [short $pin] $cell $delay $time $x $y [region $x $y] $extra]
  }
}

# Where the cells of a set of paths sit
proc places {title paths} {
  set seen {}
  set regions {}
  foreach p $paths {
    foreach point [dict get $p points] {
      lassign $point pin cell delay time is_out
      if {!$is_out} continue
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $seen $inst]} continue
      set iterm [db_iterm $pin]
      if {$iterm eq "NULL"} continue
      lassign [iterm_xy $iterm] x y
      set kind [expr {[string match u_window_align.pred* $inst] ? "pred" : "logic"}]
      dict set seen $inst [list $x $y]
      regsub { \(.*\)} [region $x $y] {} r
      dict incr regions "$kind: $r"
    }
  }
  puts "\n$title: [dict size $seen] distinct cells by region"
  foreach {r n} [lsort -stride 2 -index 1 -integer -decreasing $regions] {
    puts [format "  %5d  %s" $n $r]
  }
}

# Endpoints and sets
set ends [get_pins -of_objects [get_cells u_window_align.pred*] -filter "lib_pin_name == D"]
set pred_cells [get_cells u_window_align.pred*]
puts "pred registers: [llength $pred_cells]"
set xs {}
set ys {}
foreach cell [get_cells u_window_align.pred*] {
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
puts [format "pred registers x %.1f to %.1f (median %.1f), y %.1f to %.1f (median %.1f)" \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [median $xs] \
  [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [median $ys]]
foreach cell [get_cells u_window.s3_*] {
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  puts [format "  %-28s %7.1f %7.1f  %s" [short [get_full_name $cell]] [expr {$x / $dbu}] [expr {$y / $dbu}] [region [expr {$x / $dbu}] [expr {$y / $dbu}]]]
}

set all [analyse "A: worst paths ending at u_window_align.pred*/D" -to $ends]
set from_banks [analyse "B: worst paths from the window banks to u_window_align.pred*/D" -from $bank_cells -to $ends]
if {[llength $all]} {
  list_path [lindex $all 0]
  places "A" $all
}
if {[llength $from_banks]} {
  list_path [lindex $from_banks 0]
  places "B" $from_banks
}
report_worst_slack -max
report_tns
puts [format "Run time %d s" [expr {[clock seconds] - $t0}]]
