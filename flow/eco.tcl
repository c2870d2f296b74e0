# Timing ECO on the routed database
#
# Reads the routed database with its extracted parasitics at the slow, fast and typical
# corners and repairs what is left, by flavour swaps first and then: clock pins over the
# clock slew target, early memory
# clocks, slew and capacitance, setup, and hold with scan_en free. New and resized cells
# are legalized with every other cell held, and the nets whose pins changed or moved are
# routed again. With nothing to repair the database passes through unchanged.
#
# The stages before this one time the slow and fast corners (flow/corners.tcl). Sign-off
# judges clock slew at the typical corner, so this stage loads that corner too; the
# libraries are the same files with the TT tag.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
suppress_message STA 1212
define_corners slow fast typical
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach flavour {LVT RVT SLVT} {
    foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$issue
    }
  }
  foreach memory {fakeram_256x64 fakeram7_2048x39} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}
source flow/reports.tcl
source flow/clock_balance.tcl
source flow/flavour_swap.tcl
source flow/hold_repair.tcl
# Rounds
# The first round works on the detailed route. Its new wires and clock buffers move hold
# by several ps once extracted (run R7: -2.2 ps after the swaps became -8.9 ps), so a
# second round repeats the repair on the first round's extraction.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [dict get {1 5_2_detail_route 2 5_3_eco} $round]
set output [dict get {1 5_3_eco 2 5_4_eco} $round]
puts "ECO round $round on $input"
read_db $build/$input.odb
set ::clock_tree_built 1
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal M2-M7 -clock M4-M7

# The routed database's parasitics, extracted in a session of their own
# The port budgets' reference register is picked on the extracted clock, so the
# constraints come after the parasitics, which are then read again for the output loads
# that the constraints set.
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/$input.spef
}
source constraints/func.sdc
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/$input.spef
}
report_port_reference clk

# Clock pins whose slew at the typical corner is over the limit, by net: a dict from net
# name to a list of {pin slew_ps}. Memory clock pins are among the register clock pins.
proc clock_slew_misses {limit} {
  set keys(-corner) typical
  set scenes [sta::parse_scenes_or_all keys]
  set misses {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach transition {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $transition $scenes max 0 2])}]
    }
    if {$slew > $limit} {
      dict lappend misses [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
    }
  }
  return $misses
}

# Each net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

puts "Before the ECO"
report_worst_slack -max
unset_case_analysis [get_ports scan_en]
set hold [sta::worst_slack_cmd min]
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack_cmd max]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "setup %.1f ps, hold %.1f ps (scan_en free), %d slew or capacitance misses" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] $electrical]

# Flavour swaps come first, since they move no wire: in run R6 they took hold from -3.0
# to -1.1 ps with 9 cells, where the buffer repair at a 6 ps margin had inserted 202 hold
# buffers, and the router then needed about 20 minutes an iteration on 410 changed nets.
# The buffer repair below then works only on what the swaps left, at small margins, since
# its few rerouted nets move sign-off's figures little.
set setup_margin 3
set hold_margin $hold_target
set faster [::flavour_swap::setup 8]
set slower [::flavour_swap::hold [expr {$hold_target + 2}] [expr {min(8.0, [sta::worst_slack_cmd max] * 1e12)}]]
set setup [sta::worst_slack_cmd max]
set hold [::flavour_swap::hold_slack]
puts [format "After %d faster and %d slower cells: setup %.1f ps, hold %.1f ps (scan_en free)" \
  $faster $slower [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# Memory clocks on the extracted wires. On the first full pass the context memory farthest
# from the tree came out 22 ps earlier than global routing had estimated (-39.8 ps against
# the 30 ps limit), so a memory more than 25 ps early gets buffers of about 20 ps in front
# of its clock pin here. (Late memories were not seen; they would need a move up the tree.)
lassign [::clock_arrival::measure clk] name pins means
set early_memories {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set offset [expr {([dict get $arrivals $name slow] - [dict get $means slow]) * 1e12}]
  puts [format "Memory clock %s: %+.1f ps at SS" [get_full_name $cell] $offset]
  if {$offset < -25} {
    dict set early_memories [get_full_name $cell] [list $pin [expr {max(1, round(-$offset / 20.0))}]]
  }
}

# Clock slew at the typical corner. Sign-off's limit is 60 ps; on the routed wires of the
# third pass's global route the worst were a memory clock pin 52 um from its delay buffer
# (94 ps) and two registers 36 um from their leaf buffer (74 ps), with slew nearly equal at
# all three corners, so the wire and not the driver sets it. Pins over 54 ps get a buffer of
# their own placed at their centre, which adds about 10 ps of clock delay to them; setup and
# hold are repaired after it. A memory that gets one needs one delay buffer fewer.
set clock_slew_limit 54.0
set slew_misses [clock_slew_misses $clock_slew_limit]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {net entries} $slew_misses {
  foreach entry $entries {
    puts [format "Clock slew %s: %.1f ps at TT on net %s" [get_full_name [lindex $entry 0]] [lindex $entry 1] $net]
  }
}
puts "Clock pins over $clock_slew_limit ps at TT: [llength [concat {*}[dict values $slew_misses]]] on [dict size $slew_misses] nets"

# Port registers on the extracted wires. Sign-off holds them within 5% of the period
# (46.875 ps) of the mean at every corner; the stages before balance them on estimated
# wires, and routing moved the memory clocks of the first full pass by up to 22 ps. A port
# register more than 40 ps off at any corner is moved here, unless it already got a clock
# slew buffer: a late one one level up its branch (a leaf buffer left with no sink goes),
# an early one behind delay buffers of about 15 ps.
set port_limit 40.0
report_port_registers clk $port_limit
set slew_pins {}
foreach entry [concat {*}[dict values $slew_misses]] {
  dict set slew_pins [get_full_name [lindex $entry 0]] 1
}
set port_pins [port_register_pins]
set port_moves {}
dict for {cell corners} [port_register_offsets clk] {
  set far 0.0
  dict for {corner offset} $corners {
    if {abs($offset) > abs($far)} {
      set far $offset
    }
  }
  set pin [dict get $port_pins $cell]
  if {abs($far) > $port_limit && ![dict exists $slew_pins [get_full_name $pin]]} {
    dict set port_moves $cell [list $pin $far]
  }
}

if {$setup * 1e12 >= $setup_margin && $hold * 1e12 >= $hold_margin && $electrical == 0
    && ![dict size $early_memories] && ![dict size $slew_misses] && ![dict size $port_moves]} {
  puts "Nothing to repair."
} else {
  puts [format "Left after the swaps: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses, %d early memories, %d clock slew nets, %d port registers" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $electrical [dict size $early_memories] \
    [dict size $slew_misses] [dict size $port_moves]]
  set before [net_pins]
  set masters {}
  set before_places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set before_places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  dict for {net entries} $slew_misses {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      set pin [lindex $entry 0]
      lappend pins $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set cell [get_full_name [$pin instance]]
      if {[dict exists $early_memories $cell]} {
        dict set early_memories $cell [list $pin [expr {[lindex [dict get $early_memories $cell] 1] - 1}]]
      }
    }
    set count [llength $pins]
    set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    set buffer [expr {$count <= 4 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    puts "Clock slew buffer $buffer for $count pins of $net at $location"
    insert_buffer -buffer_cell $buffer -load_pins $pins -location $location -buffer_name clock_slew
  }
  dict for {memory entry} $early_memories {
    lassign $entry pin count
    puts "Memory clock $memory: $count buffers"
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] -buffer_name clock_delay
    }
  }
  dict for {cell entry} $port_moves {
    lassign $entry pin offset
    if {$offset > 0} {
      if {[::clock_balance::move_up $pin]} {
        puts [format "Port register %s at %+.1f ps: one level up" $cell $offset]
      } else {
        puts [format "Port register %s at %+.1f ps: left, no buffer above it" $cell $offset]
      }
    } else {
      set count [expr {max(1, round((-$offset - 25.0) / 15.0))}]
      puts [format "Port register %s at %+.1f ps: %d buffers" $cell $offset $count]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -buffer_name clock_delay
      }
    }
  }
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_hold $hold_margin

  # Leaf buffers that a move left with no sink, removed after the last new net (EST-0104)
  ::clock_balance::remove_orphans

  # Only new and resized cells move in legalization, so that few routed nets change.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Cells held in place: [llength $locked]"
  set after [net_pins]
  set changed 0
  dict for {name list} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $list} {
      set net [[ord::get_db_block] findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "Nets with changed pins, rerouted: $changed"

  # Unchanged cells in the same row as a new or moved cell and within 1 um of it keep
  # routed pin accesses that the new neighbour can block (run R3 stopped four times on
  # such pins with DRT-1231), so their nets lose their wires too.
  set block [ord::get_db_block]
  set reach [expr {1 * $dbu}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set freed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $before_places $name] eq [$inst getLocation]} continue
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x0 x1 neighbour
      if {$x1 < $low || $x0 > $high} continue
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr freed
        }
      }
    }
  }
  puts "Neighbours' nets, rerouted: $freed"

  # New clock nets take the tree's rule
  set tree_rule [lindex [$block getNonDefaultRules] 0]
  if {$tree_rule eq ""} {
    set tree_rule NULL
  }
  set given 0
  foreach inst [$block getInsts] {
    if {![string match clock_slew* [$inst getName]] && ![string match clock_delay* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$tree_rule ne "NULL" && $net ne "NULL" && [$net getWire] eq "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $tree_rule
      incr given
    }
  }
  puts "New clock nets given the tree's non-default rule: $given"
  global_route -end_incremental
  global_connect

  # Routing
  # The router can stop on pins without an access point (DRT-1231), as it did in runs R3
  # and R5 on nets that the ECO had not touched; the nets of the pins it names then lose
  # their wires and the router runs again, at most five times. The error's text is only in
  # the stage's log, which is read from where the attempt began.
  proc route_eco {log report end_iteration} {
    for {set attempt 1} {1} {incr attempt} {
      set start [expr {[file exists $log] ? [file size $log] : 0}]
      if {![catch {detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1} message]} {
        return [detailed_route_num_drvs]
      }
      set pins {}
      if {[file exists $log]} {
        set channel [open $log]
        seek $channel $start
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
          lappend pins $pin
        }
        close $channel
      }
      if {$attempt > 5 || ![llength $pins]} {
        error "detailed_route stopped: $message"
      }
      foreach pin [lsort -unique $pins] {
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm eq "NULL"} {
          set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "detailed_route stopped on $pin, which is not a connected pin: $message"
        }
        set net [$iterm getNet]
        puts "Router stopped on $pin (DRT-1231): net [$net getName] loses its wires, attempt $attempt"
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }

  # Routed clock nets without their rule
  # The router narrows a rule net to default width and spacing near its pins and stores
  # those pieces without the rule, but reads them back with it, so the untouched routed
  # database alone gave 788 spacing markers on the clock nets (run E1). The rule is
  # dropped from every clock net that keeps its wires, which removes them, and kept on
  # those that this route draws again.
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] eq "NULL"} {
      incr kept
    } else {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Clock nets of the non-default rule: $cleared keep their wires and lose the rule, $kept are routed again with it"

  # Only the freed nets are routed first. The router's later iterations work only around
  # its markers, and in run R5 they held 1,144 violations for 60 iterations, so this pass
  # stops after 16. Where it leaves violations, every signal net loses its wires and the
  # whole route is run again from the guides, which took 1 h 52 min for the full layout.
  set log $build/logs/$output.log
  set violations [route_eco $log $build/reports/${output}_drc_incremental.rpt 16]
  puts "ECO router, changed nets: $violations violations"
  if {$violations > 0} {
    set freed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
    puts "Every signal net rerouted from its guides: $freed"
    set violations [route_eco $log $build/reports/${output}_drc.rpt 64]
    puts "ECO router, every net: $violations violations"
  }
  puts "Router violations at the end: $violations"
  if {$violations > 0} {
    utl::error FLW 64 "The ECO's routing ended with $violations violations (see ${output}_drc.rpt)."
  }
  if {![design_is_routed]} {
    utl::error FLW 61 "Some nets are not routed after the ECO."
  }
  if {[check_placement -verbose] > 0} {
    utl::error FLW 62 "Placement is not legal after the ECO."
  }
}

report_design_area
write_db $build/$output.odb
