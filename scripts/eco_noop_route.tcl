# Incremental route of the routed database with nothing changed
#
# The database is read as flow/eco.tcl reads it and routed with the ECO's router
# settings and its handling of DRT-1231, but no cell, pin or wire changes in between.

# Settings
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set end_iteration [expr {[info exists ::env(END_ITERATION)] ? $::env(END_ITERATION) : 16}]
set name [expr {[info exists ::env(NAME)] ? $::env(NAME) : "noop_route"}]
set global_route_pair [expr {[info exists ::env(GLOBAL_ROUTE_PAIR)] ? $::env(GLOBAL_ROUTE_PAIR) : 1}]
file mkdir $build/logs $build/reports

# Libraries and database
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
read_db $build/5_2_detail_route.odb
set ::clock_tree_built 1
source constraints/func.sdc
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal M2-M7 -clock M4-M7
# The ECO's SPEF reads are left out, because parasitics only feed timing and the router
# never sees them.

# Wire and guide census
# A net's wire is known by its number of entries and the sum of their values, which
# is enough to tell whether the router rewrote it. (getLength returns an unwrapped
# 64-bit pointer in Tcl.)
proc wire_census {} {
  set census {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set census [$net getName] none
    } else {
      set sum 0
      set count [$wire length]
      for {set index 0} {$index < $count} {incr index} {
        incr sum [$wire getData $index]
      }
      dict set census [$net getName] [list $count $sum]
    }
  }
  return $census
}

proc report_census {label census} {
  set unrouted 0
  foreach {net signature} $census {
    if {$signature eq "none"} {
      incr unrouted
    }
  }
  set guides 0
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    set count [llength [$net getGuides]]
    incr guides $count
    if {$count} {
      incr guided
    }
  }
  set accessed 0
  set pins 0
  foreach iterm [[ord::get_db_block] getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    incr pins
    if {[llength [$iterm getPrefAccessPoints]]} {
      incr accessed
    }
  }
  puts "$label: [dict size $census] signal nets, $unrouted without a wire, $guides guides on $guided nets, $accessed of $pins connected pins with a preferred access point"
}

set before [wire_census]
report_census "Read back" $before

if {$global_route_pair} {
  global_route -start_incremental
  global_route -end_incremental
  report_census "After the incremental global route" [wire_census]
  if {[catch {write_guides $build/reports/$name.guide} message]} {
    puts "Guides not written: $message"
  }
}
global_connect

# Clock nets without their rule
# CLEAR_NDR=1 drops the clock nets' non-default rule in memory after the global route,
# with no shape changed. It tells whether the markers come from the rule's spacing.
if {[info exists ::env(CLEAR_NDR)] && $::env(CLEAR_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Nets whose non-default rule was dropped: $cleared"
}

# Routing
# The ECO's own handling of DRT-1231, kept as it is there so that any stop on a pin
# without an access point shows up the same way.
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

# The router's own check of the read-back wires, in place of the route
# Over the whole die the check took more than 32 GB, so BOX (x0 y0 x1 y1 in database
# units) keeps it to a window.
if {[info exists ::env(CHECK)] && $::env(CHECK)} {
  set window {}
  if {[info exists ::env(BOX)]} {
    set window [list -box $::env(BOX)]
  }
  set start [clock seconds]
  drt::check_drc {*}$window -output_file $build/reports/${name}_drc.rpt
  set channel [open $build/reports/${name}_drc.rpt]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  puts "Check on the read-back wires: $markers violations ([expr {[clock seconds] - $start}] s)"
  exit
}

set start [clock seconds]
set violations [route_eco $build/logs/$name.log $build/reports/${name}_drc.rpt $end_iteration]
puts "Router violations at the end: $violations ([expr {[clock seconds] - $start}] s)"

# Nets the router rewrote
set after [wire_census]
set rewritten 0
foreach {net signature} $after {
  if {![dict exists $before $net] || [dict get $before $net] ne $signature} {
    incr rewritten
  }
}
puts "Signal nets whose wire encoding changed: $rewritten of [dict size $after]"
report_census "After routing" $after
