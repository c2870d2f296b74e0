# Clock arrival of single sinks: memories and registers on port paths
#
# Memory clocks must arrive within 30 ps of the registers' mean clock arrival at every
# corner, and port registers within 46.875 ps (5% of the period, sign-off's port skew).
# The tree builder balances them only coarsely, so after the tree, and again on global-route
# parasitics, each such sink that is off the mean by more than a limit at the slow corner is
# moved: an early sink gets buffers in front of its clock pin, and a late one is taken one
# level up its branch, onto the net that feeds its clock buffer. A buffer left with no sink
# is removed at the end of the stage.

namespace eval clock_balance {
  variable moves 0

  # Edits go through the timing network's own commands, which keep the parasitics
  # estimate consistent; direct database edits left it inconsistent (EST-0104).

  # The pin that drives the net of an sta pin, or "".
  proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    return [lindex $drivers 0]
  }

  # Takes a late sink one level up, through a plain buffer only: never past a clock gate.
  proc move_up {pin} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return 0
    }
    set buffer [$driver instance]
    if {![string match BUF* [get_property $buffer ref_name]]} {
      return 0
    }
    set net [get_nets -of_objects $pin]
    set upstream [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    disconnect_pin $net $pin
    connect_pin $upstream $pin
    if {[llength [get_pins -of_objects $net]] == 1} {
      variable orphans
      lappend orphans [get_full_name $buffer] [get_full_name $net]
    }
    return 1
  }

  # Buffers left with no sink. They are removed only after the session's last new net:
  # the timer keeps a removed net's parasitics and hands them to the next net made in its
  # place (EST-0104).
  variable orphans {}
  proc remove_orphans {} {
    variable orphans
    foreach {buffer net} $orphans {
      delete_instance [get_cells $buffer]
      delete_net [get_nets $net]
    }
    puts "Clock buffers left with no sink, removed: [expr {[llength $orphans] / 2}]"
    set orphans {}
  }

  # sinks: {name sta_pin}. Returns the number of moves in the last round. Off sinks are
  # taken by the clock buffer that drives them: where that buffer's registers are off as a
  # whole, by at least three quarters of the limit and the same way, the buffer's input is
  # moved instead, which keeps the branch's own skew. More than `most` sinks off in one
  # round means that the groups are not balanced, so the stage stops.
  proc balance {clock sinks limit step buffer rounds {most 400}} {
    variable moves
    for {set round 0} {$round < $rounds} {incr round} {
      estimate_parasitics {*}$::clock_balance::parasitics
      lassign [::clock_arrival::measure $clock] name pins means
      set mean [dict get $means slow]
      set register_offset {}
      dict for {pin corners} $pins {
        dict set register_offset [get_full_name $pin] [expr {([dict get $corners slow] - $mean) * 1e12}]
      }
      set moved 0
      set off {}
      dict for {sink pin} $sinks {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $name slow]} {
          utl::error FLW 82 "Clock sink $sink has no arrival."
        }
        set offset [expr {([dict get $arrivals $name slow] - $mean) * 1e12}]
        if {abs($offset) > $limit} {
          dict set off $sink [list $pin $offset]
        }
      }
      if {[dict size $off] > $most} {
        utl::error FLW 83 "[dict size $off] clock sinks are more than $limit ps off the mean: balance the groups first."
      }

      # What to move: {label {pin offset}}
      set late {}
      set early {}
      set done_drivers {}
      dict for {sink entry} $off {
        lassign $entry pin offset
        set target $pin
        set label $sink
        set driver [driver_of $pin]
        if {$driver ne ""} {
          set cell [$driver instance]
          set cell_name [get_full_name $cell]
          if {[string match BUF* [get_property $cell ref_name]]} {
            set times {}
            foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
              set key [get_full_name $load]
              if {[dict exists $register_offset $key]} {
                lappend times [dict get $register_offset $key]
              }
            }
            if {[llength $times]} {
              set whole [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
              if {abs($whole) >= 0.75 * $limit && $whole * $offset > 0} {
                if {$cell_name in $done_drivers} continue
                lappend done_drivers $cell_name
                set target [get_pins -of_objects $cell -filter "direction == input"]
                set label "$cell_name ([llength $times] registers)"
                set offset $whole
              }
            }
          }
        }
        if {$offset > 0} {
          dict set late $label [list $target $offset]
        } else {
          dict set early $label [list $target $offset]
        }
      }

      # Late first, then the parasitics again, then early: insert_buffer on a net whose
      # pins changed since the last estimate stops with EST-0104.
      dict for {label entry} $late {
        lassign $entry pin offset
        if {[move_up $pin]} {
          puts [format "Clock sink %s at %+.1f ps: one level up" $label $offset]
          incr moved
        } else {
          puts [format "Clock sink %s at %+.1f ps: left, no buffer above it" $label $offset]
        }
      }
      estimate_parasitics -placement
      dict for {label entry} $early {
        lassign $entry pin offset
        set count [expr {max(1, round(-$offset / $step))}]
        puts [format "Clock sink %s at %+.1f ps: %d buffers" $label $offset $count]
        for {set index 0} {$index < $count} {incr index} {
          insert_buffer -buffer_cell $buffer -load_pins [list $pin] -buffer_name clock_delay
        }
        incr moved
      }
      incr moves $moved
      if {!$moved} {
        break
      }
    }
    return $moved
  }

  # A late memory taken one level up is driven by a buffer that can stand far from it: in
  # runs R3 and R5 bank 4's stood 53 um away, at the die edge, and its clock pin saw 85 ps
  # of slew at TT after routing. A buffer that drives one memory alone (a buffer that a move
  # left with no sink does not count) is moved next to that memory's clock pin, outside the
  # macro, so the long wire is on its input, where the load is one buffer pin. The caller
  # legalizes.
  proc place_memory_drivers {{reach 10.0}} {
    variable orphans
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set moved 0
    foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
      set memory [sta::sta_to_db_inst $cell]
      set iterm [$memory findITerm clk]
      set drivers {}
      set loads 0
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        } elseif {[[$other getInst] getName] ni $orphans} {
          incr loads
        }
      }
      if {[llength $drivers] != 1 || $loads != 1} continue
      set buffer [lindex $drivers 0]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {(abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / double($dbu)}]
      if {$distance <= $reach} continue
      set box [$memory getBBox]
      if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set new_x [expr {[$box xMin] - [[$buffer getMaster] getWidth] - $dbu}]
      } else {
        set new_x [expr {[$box xMax] + $dbu}]
      }
      $buffer setLocation $new_x [expr {int($pin_y)}]
      puts [format "Memory clock driver %s moved to %s: was %.1f um from its pin" \
        [$buffer getName] [$memory getName] $distance]
      incr moved
    }
    return $moved
  }

  # Memories: {name sta_pin}
  proc memory_sinks {} {
    set sinks {}
    foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
      dict set sinks [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    }
    return $sinks
  }
}
