# Margin loop of skip_engine: each margin flop feeds back to itself through logic only, and its slack at SS
# Usage: DB=<placed or routed .odb> [SPEF=<extraction of DB, required if routed>] [REGISTERS=<pattern>] \
#          openroad -exit -no_init scripts/margin_loop.tcl
set build [file dirname $::env(DB)]
set ::env(BUILD) $build
source flow/libraries.tcl
read_db $::env(DB)

# Parasitics and clock
# With a SPEF the loop is timed on the extracted wires and the propagated clock, otherwise on
# placement estimates with an ideal clock, which a routed database does not accept. The SDC
# goes in before the SPEF, since a load set after the parasitics is timed wrongly until they
# are read again.
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL no SPEF at $::env(SPEF)"
    exit 1
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  if {[catch {read_spef $::env(SPEF)} message]} {
    puts "FAIL cannot read $::env(SPEF): $message"
    exit 1
  }
  set parasitics "extracted, propagated clock"

  # A SPEF of another layout leaves nets without parasitics, which would then be timed as bare
  # pins, so every driver with a load must have them. The tree's dummy loads, unused inputs
  # and unused memory outputs drive nothing and have none.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    puts "FAIL cannot read the parasitic annotation report"
    exit 1
  }
  set bare {}
  foreach line [split $report "\n"] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      puts "FAIL the annotation report names $name, which is not in the design"
      exit 1
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    puts "FAIL [llength $bare] drivers with loads have no parasitics in $::env(SPEF), such as [lrange $bare 0 2]"
    exit 1
  }
} elseif {[design_is_routed]} {
  puts "FAIL $::env(DB) is routed: give its extraction as SPEF"
  exit 1
} else {
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clock"
}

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
puts [format "loop flops %d, fed back %d, worst slack at SS %.1f ps (%s)" [llength $flops] \
  [expr {[llength $data_pins] - $failures}] $slack $parasitics]
if {$failures > 0} {
  exit 1
}
puts "PASS margin loop"
