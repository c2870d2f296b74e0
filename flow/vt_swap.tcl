# Threshold-voltage swaps on the routed layout, after the ECO
#
# Cells change only to another flavour of the same footprint, faster on setup paths and
# slower on hold paths, so no wire moves and the routing stays as the ECO left it. With
# setup and hold met by their margins the database passes through unchanged.
source flow/corners.tcl
source flow/reports.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
source constraints/func.sdc
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.spef
}

proc hold_slack {} {
  unset_case_analysis [get_ports scan_en]
  set slack [sta::worst_slack_cmd min]
  set_case_analysis 0 [get_ports scan_en]
  return $slack
}

# On run R5's final layout this extraction gave sign-off's own worst slack (-2.9 and
# -5.8 ps), so small margins serve.
set setup_margin 3
set setup [sta::worst_slack_cmd max]
set hold [hold_slack]
puts [format "Before the swaps: setup %.1f ps, hold %.1f ps (scan_en free)" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# Flavours from slow to fast, by the suffix of the cell name
proc other_flavour {inst direction} {
  set name [get_property $inst ref_name]
  set steps {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  if {$direction eq "slower"} {
    set steps [lreverse $steps]
  }
  foreach {from to} $steps {
    if {[string match *$from $name]} {
      set cell [get_lib_cells -quiet */[string range $name 0 end-[string length $from]]$to]
      if {[llength $cell] && ![get_property [lindex $cell 0] dont_use]} {
        return [lindex $cell 0]
      }
    }
  }
  return ""
}

# Instance names on the data path of each path end, endpoint first: the pins after the
# launching register's clock pin. Taken before any edit, since an edit frees the paths.
proc data_path_cells {ends} {
  set lists {}
  foreach end $ends {
    set pins [lreverse [[$end path] pins]]
    set start 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[get_property [lindex $pins $index] is_register_clock]} {
        set start $index
      }
    }
    set names {}
    foreach pin [lreverse [lrange $pins [expr {$start + 1}] end]] {
      set name [get_full_name [$pin instance]]
      if {$name ni $names} {
        lappend names $name
      }
    }
    lappend lists $names
  }
  return $lists
}

# One cell a failing endpoint a round, the one nearest the endpoint that is not yet at the
# fastest flavour. The repair command crashed on this database in a trial (run R5's final
# layout), so the swaps are made here with replace_cell.
if {$setup * 1e12 >= $setup_margin} {
  puts "Nothing to swap."
} else {
  set outlines {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set outlines [$inst getName] [list [$master getWidth] [$master getHeight]]
  }
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max [expr {$setup_margin * 1e-12}] \
      -group_path_count 200 -endpoint_path_count 1]
    if {![llength $ends]} break
    set changed 0
    foreach names [data_path_cells $ends] {
      foreach name $names {
        set inst [get_cells $name]
        set cell [other_flavour $inst faster]
        if {$cell eq ""} continue
        replace_cell $inst $cell
        incr changed
        break
      }
    }
    if {!$changed} break
    incr swapped $changed
  }

  # Every change must keep the cell's outline.
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict get $outlines [$inst getName]] ne [list [$master getWidth] [$master getHeight]]} {
      utl::error FLW 92 "Cell [$inst getName] changed its outline."
    }
  }
  set setup [sta::worst_slack_cmd max]
  set hold [hold_slack]
  puts [format "After %d swaps: setup %.1f ps, hold %.1f ps (scan_en free)" \
    $swapped [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

# Hold: one cell a failing endpoint a round goes one flavour slower, nearest the endpoint
# first, and goes back if setup then drops below its margin.
set hold_margin 2
if {$hold * 1e12 < $hold_margin} {
  set slowed 0
  for {set round 0} {$round < 20} {incr round} {
    unset_case_analysis [get_ports scan_en]
    set ends [find_timing_paths -path_delay min -slack_max [expr {$hold_margin * 1e-12}] \
      -group_path_count 200 -endpoint_path_count 1]
    set lists [data_path_cells $ends]
    set_case_analysis 0 [get_ports scan_en]
    set changed 0
    foreach names $lists {
      foreach name $names {
        set inst [get_cells $name]
        set cell [other_flavour $inst slower]
        if {$cell eq ""} continue
        set old [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
        replace_cell $inst $cell
        if {[sta::worst_slack_cmd max] * 1e12 < min($setup_margin, $setup * 1e12)} {
          replace_cell $inst $old
          continue
        }
        incr changed
        break
      }
    }
    if {!$changed} break
    incr slowed $changed
  }
  set setup [sta::worst_slack_cmd max]
  set hold [hold_slack]
  puts [format "After %d hold swaps: setup %.1f ps, hold %.1f ps (scan_en free)" \
    $slowed [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

report_worst_slack -max
report_tns
report_design_area
write_db $build/5_4_vt_swap.odb
