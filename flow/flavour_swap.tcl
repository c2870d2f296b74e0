# Threshold-voltage swaps that keep every cell's outline, so no wire moves
#
# The repair command crashed on run R5's final layout (repair_timing, with or without
# -sequence vt_swap), so the swaps are made with replace_cell, one cell a failing
# endpoint a round, the one nearest the endpoint that can still change.

namespace eval flavour_swap {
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

  proc outlines {} {
    set outlines {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      dict set outlines [$inst getName] [list [$master getWidth] [$master getHeight]]
    }
    return $outlines
  }

  proc check_outlines {outlines} {
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[dict get $outlines [$inst getName]] ne [list [$master getWidth] [$master getHeight]]} {
        utl::error FLW 92 "Cell [$inst getName] changed its outline."
      }
    }
  }

  # Setup: cells go one flavour faster until every endpoint has the margin (ps).
  proc setup {margin} {
    set outlines [outlines]
    set swapped 0
    for {set round 0} {$round < 20} {incr round} {
      set ends [find_timing_paths -path_delay max -slack_max [expr {$margin * 1e-12}] \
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
    check_outlines $outlines
    return $swapped
  }

  # Hold, with scan_en free: cells go one flavour slower, and back again if setup (with
  # scan_en at 0) then falls below the floor (ps).
  proc hold {margin floor} {
    set outlines [outlines]
    set slowed 0
    for {set round 0} {$round < 20} {incr round} {
      unset_case_analysis [get_ports scan_en]
      set ends [find_timing_paths -path_delay min -slack_max [expr {$margin * 1e-12}] \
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
          if {[sta::worst_slack_cmd max] * 1e12 < $floor} {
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
    check_outlines $outlines
    return $slowed
  }

  proc hold_slack {} {
    unset_case_analysis [get_ports scan_en]
    set slack [sta::worst_slack_cmd min]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
  }
}
