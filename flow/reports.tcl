# Clock and timing reports shared by the stages after the tree

# Register arrivals per corner, and each memory clock against their mean
proc report_clock_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set times [lsort -real $times]
    puts [format "Clock %s at %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $name $corner \
      [llength $times] [expr {$mean * 1e12}] [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}]]
  }
  foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $name]} {
      puts "Memory clock [get_full_name $pin]: no arrival"
      continue
    }
    set line "Memory clock [get_full_name $pin]:"
    dict for {corner time} [dict get $arrivals $name] {
      append line [format " %s %+.1f ps" $corner [expr {($time - [dict get $means $corner]) * 1e12}]]
    }
    puts $line
  }
}

proc report_stage_timing {stage} {
  global build
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout}
  report_checks -path_delay max -group_path_count 100 -format end > $build/reports/${stage}_setup_endpoints.txt
  report_checks -path_delay min -group_path_count 100 -format end > $build/reports/${stage}_hold_endpoints.txt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $build/reports/${stage}_paths.txt
}

# Registers on port paths: those that an input other than the clock and scan_en reaches
# through logic alone, and those that reach an output. signoff holds them within 46.875 ps
# (5% of the period) of the registers' mean clock arrival at every corner. The result maps
# each register (or memory) to its clock pin.
proc port_register_pins {} {
  set clock_pin_of {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
  }
  set found {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk scan_en}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_full_name [$pin instance]]
      if {[dict exists $clock_pin_of $cell]} {
        dict set found $cell [dict get $clock_pin_of $cell]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      set cell [get_full_name [$pin instance]]
      if {[dict exists $clock_pin_of $cell]} {
        dict set found $cell [dict get $clock_pin_of $cell]
      }
    }
  }
  if {![dict size $found]} {
    utl::error FLW 80 "No register on a port path was found."
  }
  return $found
}

# Each port register's clock arrival against the registers' mean, in ps, at each corner:
# {cell {corner offset}}.
proc port_register_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  dict for {cell pin} [port_register_pins] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $name]} {
      utl::error FLW 81 "Port register $cell has no clock arrival."
    }
    dict for {corner time} [dict get $arrivals $name] {
      dict set offsets $cell $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

proc report_port_registers {clock {limit 30.0}} {
  set offsets [port_register_offsets $clock]
  set worst {}
  set over 0
  dict for {cell corners} $offsets {
    set far 0.0
    dict for {corner offset} $corners {
      if {abs($offset) > abs($far)} {
        set far $offset
      }
    }
    lappend worst [list $far $cell]
    if {abs($far) > $limit} {
      incr over
    }
  }
  set worst [lsort -real -index 0 $worst]
  puts [format "Port registers: %d, %+.1f to %+.1f ps from the mean, %d over %.0f ps" \
    [llength $worst] [lindex $worst 0 0] [lindex $worst end 0] $over $limit]
  foreach entry $worst {
    lassign $entry far cell
    if {abs($far) > $limit} {
      puts [format "Port register %s: %+.1f ps" $cell $far]
    }
  }
}

# The register that the port budgets count from, against the mean at each corner
proc report_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set pin [lindex $::outside end]
  if {[llength $::outside] < 4 || $pin eq ""} {
    puts "Port reference: none, the budgets count from the ideal clock"
    return
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set line "Port reference [get_full_name $pin]:"
  dict for {corner time} [dict get $arrivals $name] {
    append line [format " %s %+.1f ps" $corner [expr {($time - [dict get $means $corner]) * 1e12}]]
  }
  puts "$line from the mean"
}

# Hold paths from the data inputs with the clock expanded, worst first
proc report_input_hold {stage} {
  global build
  set inputs [get_ports {desc_* src_* fill_* dec_ready rst_n scan_in*}]
  report_checks -path_delay min -from $inputs -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap} > $build/reports/${stage}_input_hold.txt
}
