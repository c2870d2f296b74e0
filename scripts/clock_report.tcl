# Clock report of skip_engine: insertion delay, spread, memory clocks and port registers
#
# Usage: DB=<.odb after the clock tree> [PARASITICS=placement|global_route|extract] \
#          openroad -exit -no_init scripts/clock_report.tcl
#
# Reads the database at the slow and fast corners and prints, at each, the registers' mean
# clock arrival (the insertion delay), their earliest and latest arrival, each memory's
# clock against the mean and every register on a port path over its limit. It fails when
# a memory clock is more than 30 ps from the mean at either corner (the specification's
# limit for memory clocks), or a port register more than 5% of the period (46.875 ps, the
# bar of sign-off's port skew), and when it cannot read or measure the database. With
# PARASITICS=extract (the default for a routed database) it extracts the routed wires
# with the platform's rules.
set limit 30.0
set port_limit 46.875
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "FAIL no database: set DB to an .odb file"
  exit 1
}
set ::env(BUILD) [file dirname $::env(DB)]
if {[catch {
  source flow/corners.tcl
  source flow/reports.tcl
  read_db $::env(DB)
  set ::clock_tree_built 1
  source constraints/func.sdc
  source $platform/setRC.tcl
  set mode [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
  switch $mode {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extract {
      if {![design_is_routed]} {
        error "the database is not routed; name PARASITICS=placement or global_route"
      }
      set spef [file join $::env(BUILD) clock_report.spef]
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
      foreach corner {slow fast} {
        read_spef -corner $corner $spef
      }
    }
    default { error "PARASITICS is placement, global_route or extract, not $mode" }
  }
} message]} {
  puts "FAIL could not load the design: $message"
  exit 1
}

set failures 0
if {[catch {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    error "clk has no propagated arrival at any register"
  }
  dict for {corner mean} $means {
    set times [lsort -real [lmap {pin corners} $pins {dict get $corners $corner}]]
    puts [format "%s: %d registers, insertion %.1f ps mean, %.1f to %.1f ps, spread %.1f ps" \
      $corner [llength $times] [expr {$mean * 1e12}] [expr {[lindex $times 0] * 1e12}] \
      [expr {[lindex $times end] * 1e12}] [expr {([lindex $times end] - [lindex $times 0]) * 1e12}]]
  }
  set memories [get_cells -filter "ref_name =~ fakeram*"]
  if {[llength $memories] != 10} {
    error "expected 10 memories, found [llength $memories]"
  }
  foreach cell $memories {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $name]} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set line [format "memory %s:" [get_full_name $cell]]
    set over 0
    dict for {corner time} [dict get $arrivals $name] {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      append line [format " %s %+.1f ps" $corner $offset]
      if {abs($offset) > $limit} {
        set over 1
      }
    }
    if {$over} {
      append line " OVER"
      incr failures
    }
    puts $line
  }
  set offsets [port_register_offsets clk]
  set low 0.0
  set high 0.0
  set over {}
  dict for {cell corners} $offsets {
    dict for {corner offset} $corners {
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      if {abs($offset) > $port_limit} {
        lappend over [format "%s %s %+.1f ps" $cell $corner $offset]
      }
    }
  }
  puts [format "port registers: %d, %+.1f to %+.1f ps from the mean" [dict size $offsets] $low $high]
  foreach entry $over {
    puts "port register $entry OVER"
    incr failures
  }
} message]} {
  puts "FAIL could not measure the clock: $message"
  exit 1
}
if {$failures} {
  puts "FAIL $failures memory clocks over $limit ps or port registers over $port_limit ps from the mean"
  exit 1
}
puts "PASS memory clocks within $limit ps and port registers within $port_limit ps of the mean at both corners"
