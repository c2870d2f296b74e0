# Clock tree and port registers of the trial top, for flat timing
set folder $::env(BUILD)/integration
source flow/libraries.tcl
read_liberty views/skip_engine_slow.lib
read_db $folder/monitor_wiring.odb
# The clock buffers are LVT, as in the block's own tree, and the trial read RVT cells only.
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set copies {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
set registered u_engine_0
set failures {}

proc microns {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_port {name direction} {
  global block
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  return $net
}

# A net never takes the name of a cell: the SPEF would write its node 10 as clock_delay_3:10,
# which OpenSTA reads as pin 10 of the cell clock_delay_3 and drops.
proc add_net {name {type SIGNAL}} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  return $net
}

proc add_cell {master name x y input output} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Clock port
# The port sits on the south edge, midway between the two columns of copies.
set channel_west [[[$block findInst u_engine_0] getBBox] xMax]
set channel_east [[[$block findInst u_engine_1] getBBox] xMin]
set channel [expr {($channel_west + $channel_east) / 2.0 / $dbu}]
set port_net [add_port clk INPUT]
$port_net setSigType CLOCK
place_pin -pin_name clk -layer M5 -location [list $channel 0] -pin_size {0.024 0.48} -force_to_die_boundary

# Scan enable
# Each copy's scan_en comes from a port of its own on the die edge beside the pin, so that
# case analysis on the ports sets either mode in every copy.
foreach name $copies {
  regsub {u_engine_} $name {} index
  set iterm [[$block findInst $name] findITerm scan_en]
  $iterm connect [add_port scan_en_$index INPUT]
  lassign [pin_centre $iterm] x y
  set edge [expr {2 * $x < [$die xMin] + [$die xMax] ? [$die xMin] : [$die xMax]}]
  place_pin -pin_name scan_en_$index -layer M4 -location [list [microns $edge] [microns $y]] \
    -pin_size {0.48 0.024} -force_to_die_boundary
}

# Clock to the copies
# A fixed tree: the root beside the port, one buffer for the lower row, two up the channel
# for the upper row, and a buffer under or over each copy's clk pin, so that the pin sees
# a short wire from a strong driver.
set root_net [add_net clock_root CLOCK]
set lower_net [add_net clock_lower CLOCK]
set channel_net [add_net clock_channel CLOCK]
set upper_net [add_net clock_upper CLOCK]
add_cell BUFx12_ASAP7_75t_L buffer_root [expr {$channel - 2}] 4.0 $port_net $root_net
add_cell BUFx12_ASAP7_75t_L buffer_lower [expr {$channel - 2}] 16.0 $root_net $lower_net
add_cell BUFx12_ASAP7_75t_L buffer_channel [expr {$channel - 2}] 116.0 $root_net $channel_net
add_cell BUFx12_ASAP7_75t_L buffer_upper [expr {$channel - 2}] 224.0 $channel_net $upper_net
foreach name $copies {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [pin_centre $iterm] x y
  set net [add_net ${name}_clk CLOCK]
  $iterm connect $net
  set feed [expr {2 * $y < [$die yMin] + [$die yMax] ? $lower_net : $upper_net}]
  add_cell BUFx12_ASAP7_75t_L buffer_$name [expr {$x / double($dbu) - 0.5}] [expr {$y / double($dbu) - 4.0}] $feed $net
}

# Port registers
# A plain flop launches each data input of the registered copy and captures each output,
# placed level with its pin just outside the copy: launch_src_data_5 drives src_data[5],
# capture_dec_valid takes dec_valid. Those on the west edge and those on the east edge
# each get a clock net of their own, so that the tree builder keeps to its two trees.
set ports_net [add_net clock_ports CLOCK]
set west_net [add_net clock_ports_west CLOCK]
set east_net [add_net clock_ports_east CLOCK]
set flop [$db findMaster DFFHQNx1_ASAP7_75t_R]
set copy [$block findInst $registered]
set outline [$copy getBBox]
set gap [expr {round(2.0 * $dbu)}]
set registers 0
foreach iterm [$copy getITerms] {
  set mterm [$iterm getMTerm]
  set pin [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL" || $pin in {clk scan_en}} continue
  set label [string map {[ _ ] {}} $pin]
  set net [add_net ${registered}_$label]
  $iterm connect $net
  if {[$mterm getIoType] eq "OUTPUT"} {
    set register [odb::dbInst_create $block $flop capture_$label]
    [$register findITerm D] connect $net
  } else {
    set register [odb::dbInst_create $block $flop launch_$label]
    [$register findITerm QN] connect $net
  }
  lassign [pin_centre $iterm] x y
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {[$outline xMin] - $gap - [$flop getWidth]}]
    [$register findITerm CLK] connect $west_net
    lappend side_registers(west) [$register getName]
  } else {
    set x [expr {[$outline xMax] + $gap}]
    [$register findITerm CLK] connect $east_net
    lappend side_registers(east) [$register getName]
  }
  $register setLocation $x [expr {$y - [$flop getHeight] / 2}]
  $register setPlacementStatus PLACED
  incr registers
}
puts "Port registers of $registered: $registers"
set middle [expr {([$outline yMin] + [$outline yMax]) / 2.0 / $dbu}]
set chain(west) [list [add_cell BUFx12_ASAP7_75t_L buffer_ports_west \
  [expr {[$outline xMin] / double($dbu) - 6.0}] $middle $ports_net $west_net]]
set chain(east) [list [add_cell BUFx12_ASAP7_75t_L buffer_ports_east \
  [expr {[$outline xMax] / double($dbu) + 2.0}] $middle $ports_net $east_net]]
add_cell BUFx12_ASAP7_75t_L buffer_ports [expr {$channel - 8}] 12.0 $root_net $ports_net
detailed_placement

# Timing at the slow corner, as the tree is built
create_clock -name clk -period 937.5 [get_ports clk]
set_case_analysis 0 [get_ports scan_en_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [all_clocks]

# Register trees
# Long clock wires of the fixed tree get repeaters, without which a wire of 250 um on the
# lower layers took 176 ps at SS.
clock_tree_synthesis -clk_nets {clock_ports_west clock_ports_east} \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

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

# Routing layers
# The monitor nets are routed again beside the new ones, so their wires go first. The
# platform gives M8 no resistance, so the estimates take the extraction rules' value.
set monitor_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "monitor_standin"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend monitor_nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set_routing_layers -signal M2-M8
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.62478E-01

# Balance
# The registers of the copy see their clock 414.9 ps after its clk pin at SS on average
# (release 1.1.1, Integration notes, Clock and timing). Delay buffers go in front of each
# side's tree until the mean arrival of its registers is within half a buffer of that,
# timed on the global route.
set copy_latency 414.9
foreach side {west east} {
  set step($side) 24.0
  set added($side) 0
}
for {set round 0} {$round < 8} {incr round} {
  detailed_placement
  global_route
  estimate_parasitics -global_routing
  set copy_pin [clock_arrival [get_pins $registered/clk]]
  set changed 0
  foreach side {west east} {
    set offset [expr {[register_mean $side_registers($side)] - $copy_pin - $copy_latency}]
    if {$added($side) != 0} {
      set step($side) [expr {max(5.0, ($offset - $previous($side)) / $added($side))}]
    }
    puts [format "Clock balance round %d, %s: port registers %+.1f ps from the copy's registers, %d delay buffers, %.1f ps each" \
      $round $side $offset [expr {[llength $chain($side)] - 1}] $step($side)]
    set wanted [expr {-round($offset / $step($side))}]
    set added($side) 0
    set previous($side) $offset
    for {set index 0} {$index < abs($wanted)} {incr index} {
      set first [lindex $chain($side) 0]
      set feed [[$first findITerm A] getNet]
      if {$wanted > 0} {
        set name delay_${side}_[llength $chain($side)]
        set net [add_net clock_$name CLOCK]
        [$first findITerm A] connect $net
        lassign [$first getLocation] x y
        set chain($side) [linsert $chain($side) 0 [add_cell BUFx4_ASAP7_75t_L $name \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $feed $net]]
        incr added($side)
        incr changed
      } elseif {[llength $chain($side)] > 1} {
        set net [[$first findITerm Y] getNet]
        [[lindex $chain($side) 1] findITerm A] connect $feed
        odb::dbInst_destroy $first
        odb::dbNet_destroy $net
        set chain($side) [lrange $chain($side) 1 end]
        incr added($side) -1
        incr changed
      }
    }
  }
  if {!$changed} break
}
check_placement

# Routing
set global_log ""
set overflow unknown
file delete $folder/clock_congestion.rpt
if {[catch {tee -variable global_log [list global_route -verbose -congestion_report_file $folder/clock_congestion.rpt]} message]} {
  lappend failures "global_route: $message"
}
foreach line [split $global_log "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> overflow
}
if {$overflow ne "0"} {
  lappend failures "global_route: $overflow overflows"
}
set violations unknown
if {$overflow eq "0"} {
  file delete $folder/clock_drc.rpt
  if {[catch {detailed_route -output_drc $folder/clock_drc.rpt -verbose 1} message]} {
    lappend failures "detailed_route: $message"
  } else {
    set violations [detailed_route_num_drvs]
    if {$violations != 0} {
      lappend failures "detailed_route: $violations violations, see $folder/clock_drc.rpt"
    }
  }
}
puts "Clock top routing: $overflow overflows, $violations violations"
write_db $folder/trial_top_timing.odb

# Parasitics and netlist
# Extraction drops the router's patches from the database in memory, which is written
# before it. The monitor stand-ins have no timing model and stay in the netlist as
# black boxes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/trial_top_timing.spef
write_verilog $folder/trial_top_timing.v
read_spef $folder/trial_top_timing.spef

# Clock as extracted
set copy_pin [clock_arrival [get_pins $registered/clk]]
foreach name $copies {
  set pin [get_pins $name/clk]
  puts [format "Clock at %s/clk (SS, extracted): %.1f ps, slew %.1f ps" $name [clock_arrival $pin] [get_property $pin slew_max]]
}
foreach side {west east} {
  set offset [expr {[register_mean $side_registers($side)] - $copy_pin - $copy_latency}]
  puts [format "Port registers %s (SS, extracted): mean clock %+.1f ps from the copy's registers at %.1f ps after its pin, %d delay buffers" \
    $side $offset $copy_latency [expr {[llength $chain($side)] - 1}]]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Integration clock: FAIL"
  exit 1
}
puts "Integration clock: PASS"
