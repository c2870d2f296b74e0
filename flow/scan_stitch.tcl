# Scan chains stitched by location
source flow/libraries.tcl
read_db $build/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chains 8
set strips 5
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Scan flops by position
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# Chains
# Chain k takes the k-th eighth of the flops from south to north. Inside its band it
# runs in an odd number of strips, west to east and back, so that it starts at the
# west edge, where scan_in enters, and ends at the east edge, where scan_out leaves.
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $flops $first $last]
  set count [llength $band]
  set chain_flops {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set strip_flops [lrange $band [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    if {$strip % 2 == 0} {
      set strip_flops [lsort -integer -increasing -index 1 $strip_flops]
    } else {
      set strip_flops [lsort -integer -decreasing -index 1 $strip_flops]
    }
    lappend chain_flops {*}[lmap flop $strip_flops {lindex $flop 0}]
  }
  lappend order $chain_flops
}

# Port buffers stand at their pins, and detailed placement moves them into the core.
proc place_at_port {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# The output net of a pin, made if the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitching
# Each chain has its own port buffers, since the scan ports had no logic behind them.
# scan_out comes out of the RTL tied low, and that tie cell goes. Where the port
# already has a buffer, the chain takes it over.
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_flops [lindex $order $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  place_at_port $input_buffer $scan_in
  set previous [output_net $input_buffer Y]

  foreach flop $chain_flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set scan_out_net [$scan_out getNet]
  set driver [[lindex [$scan_out_net getITerms] 0] getInst]
  if {[string match TIELO* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$output_buffer findITerm Y] connect $scan_out_net
  } else {
    set output_buffer $driver
    set tie_net [[$output_buffer findITerm A] getNet]
    [$output_buffer findITerm A] disconnect
    set left [$tie_net getITerms]
    if {[llength $left] == 1 && [string match TIELO* [[[[lindex $left 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $left 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  [$output_buffer findITerm A] connect $previous
  place_at_port $output_buffer $scan_out

  puts "Chain $chain: [llength $chain_flops] flops, [[lindex $chain_flops 0] getName] to [[lindex $chain_flops end] getName]"
}
global_connect

write_db $build/3_2_scan_chains.odb
