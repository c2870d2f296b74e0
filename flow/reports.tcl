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
