# Port register clocks of the trial top, trimmed on its extracted wires
#
# The global route's estimate read the west branch of the port registers' clock some 150 ps
# slower than extracted, so the delay buffers set on it are corrected here, on the SPEF of
# the routed top, and the top routed again.
set folder $::env(BUILD)/integration
source flow/libraries.tcl
read_liberty views/skip_engine_slow.lib
read_db $folder/trial_top_timing.odb
source flow/wire_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registered u_engine_0
set copy_latency 414.9
set failures {}

create_clock -name clk -period 937.5 [get_ports clk]
set_case_analysis 0 [get_ports scan_en_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [all_clocks]
read_spef $folder/trial_top_timing.spef
report_worst_slack -max

proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc register_mean {names} {
  set total 0
  foreach name $names {
    set total [expr {$total + [clock_arrival [get_pins $name/CLK]]}]
  }
  expr {$total / [llength $names]}
}

# Port registers west and east of the copy
set outline [[$block findInst $registered] getBBox]
set side_registers(west) {}
set side_registers(east) {}
foreach inst [$block getInsts] {
  if {![regexp {^(launch|capture)_} [$inst getName]]} continue
  set side [expr {[lindex [$inst getLocation] 0] < [$outline xMin] ? "west" : "east"}]
  lappend side_registers($side) [$inst getName]
}

# Delay chains, from the side's tree driver back to the first delay buffer
proc delay_chain {side} {
  global block
  set chain [list [$block findInst buffer_ports_$side]]
  while 1 {
    set net [[[lindex $chain 0] findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delay_${side}_* [$driver getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
  }
}

proc report_balance {label} {
  global registered side_registers copy_latency offset
  set copy_pin [clock_arrival [get_pins $registered/clk]]
  foreach side {west east} {
    set offset($side) [expr {[register_mean $side_registers($side)] - $copy_pin - $copy_latency}]
    puts [format "Port registers %s (SS, %s): mean clock %+.1f ps from the copy's registers at %.1f ps after its pin, %d delay buffers" \
      $side $label $offset($side) $copy_latency [expr {[llength [delay_chain $side]] - 1}]]
  }
}

report_balance extracted

# Trim
# One BUFx4 of the chain, driving the next, gives 24.5 ps at SS.
set step 24.5
set changes 0
foreach side {west east} {
  set count [expr {-round($offset($side) / $step)}]
  if {$count != 0} {
    set change($side) $count
    incr changes
  }
}
if {$changes == 0} {
  puts "Integration clock trim: nothing to trim"
  exit 0
}

global_route -start_incremental
foreach side [array names change] {
  set chain [delay_chain $side]
  for {set index 0} {$index < abs($change($side))} {incr index} {
    set first [lindex $chain 0]
    set feed [[$first findITerm A] getNet]
    if {$change($side) > 0} {
      set name delay_${side}_[llength $chain]
      while {[$block findInst $name] ne "NULL"} {
        append name _trim
      }
      set net [odb::dbNet_create $block clock_$name]
      $net setSigType CLOCK
      [$first findITerm A] connect $net
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      $inst setLocation {*}[$first getLocation]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $net
      set chain [linsert $chain 0 $inst]
    } elseif {[llength $chain] > 1} {
      set net [[$first findITerm Y] getNet]
      [[lindex $chain 1] findITerm A] connect $feed
      odb::dbInst_destroy $first
      odb::dbNet_destroy $net
      set chain [lrange $chain 1 end]
    } else {
      lappend failures "the $side port registers are early with no delay buffer left to take out"
      break
    }
  }
  puts "Trim $side: [expr {$change($side) > 0 ? "added" : "took out"}] [expr {abs($change($side))}] delay buffers"
}
detailed_placement
check_placement
global_route -end_incremental

# Routing of the changed nets
file delete $folder/clock_trim_drc.rpt
set violations unknown
if {[catch {detailed_route -output_drc $folder/clock_trim_drc.rpt -verbose 1} message]} {
  lappend failures "detailed_route: $message"
} else {
  set violations [detailed_route_num_drvs]
  if {$violations != 0} {
    lappend failures "detailed_route: $violations violations, see $folder/clock_trim_drc.rpt"
  }
}
puts "Clock trim routing: $violations violations"
write_db $folder/trial_top_timing.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/trial_top_timing.spef
write_verilog $folder/trial_top_timing.v
read_spef $folder/trial_top_timing.spef
report_worst_slack -max
report_balance "extracted after the trim"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Integration clock trim: FAIL"
  exit 1
}
puts "Integration clock trim: PASS"
