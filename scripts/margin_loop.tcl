# Margin loop of skip_engine: each margin flop feeds back to itself through logic only, and its slack at SS
# Usage: DB=<placed or routed .odb> [REGISTERS=<pattern>] openroad -exit -no_init scripts/margin_loop.tcl
set build [file dirname $::env(DB)]
set ::env(BUILD) $build
source flow/libraries.tcl
read_db $::env(DB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set pattern u_decide.margin_q*
if {[info exists ::env(REGISTERS)]} {
  set pattern $::env(REGISTERS)
}
set flops [get_cells $pattern]
if {[llength $flops] == 0} {
  puts "FAIL no register matches $pattern"
  exit 1
}
set clock_pins [get_pins -of_objects $flops -filter "is_clock"]
set data_pins [get_pins -of_objects $flops -filter "direction == input && !is_clock"]
set data_pins [lsearch -all -inline -glob [lmap pin $data_pins {get_full_name $pin}] */D]

# A timing path runs from register to register, so a path from the group's own flops to a flop's D
# has no register between them.
set failures 0
foreach pin $data_pins {
  set paths [find_timing_paths -from $clock_pins -to [get_pins $pin] -path_delay max]
  if {[llength $paths] == 0} {
    puts "FAIL $pin is not fed by the loop's own flops"
    incr failures
  }
}

# Worst slack around the loop
set path [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -group_path_count 1]
if {[llength $path] == 0} {
  puts "FAIL no timing path from $pattern back to itself"
  exit 1
}
set slack [get_property [lindex $path 0] slack]
report_checks -from $clock_pins -to $data_pins -path_delay max -format full_clock_expanded
puts [format "loop flops %d, fed back %d, worst slack at SS %.1f ps" [llength $flops] [expr {[llength $data_pins] - $failures}] $slack]
if {$failures > 0} {
  exit 1
}
puts "PASS margin loop"
