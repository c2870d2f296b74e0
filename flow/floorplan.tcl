# Floorplan of skip_engine
source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram7_2048x39} {
  read_lef $platform/lef/$memory.lef
}
read_verilog $build/1_synth.v
link_design skip_engine
read_sdc constraints/func.sdc
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Netlist fixes that add cells
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer here.
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name input_scan_en

# Memories by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Banks sort by the index in their names, so that bank 2 comes before bank 10.
proc compare_names {a b} {
  set index_a [regexp -all -inline {\d+} [$a getName]]
  set index_b [regexp -all -inline {\d+} [$b getName]]
  foreach x $index_a y $index_b {
    if {$x ne $y} {
      return [expr {$x eq "" ? -1 : ($y eq "" ? 1 : $x - $y)}]
    }
  }
  return [string compare [$a getName] [$b getName]]
}

set banks [instances_of fakeram_256x64]
set contexts [instances_of fakeram7_2048x39]
if {[llength $banks] != 8 || [llength $contexts] != 2} {
  utl::error FLW 1 "Expected 8 window banks and 2 context memories, found [llength $banks] and [llength $contexts]."
}
puts "Window banks: [lmap inst $banks {$inst getName}]"
puts "Context memories: [lmap inst $contexts {$inst getName}]"

# Area to place
# Flops count at the size of their scan twin, since they are swapped before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  regsub {^DFFHQN} [$master getName] SDFH twin_name
  set twin [$db findMaster $twin_name]
  set cell_area [expr {$cell_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
}

# Outline
# The outline was frozen with the RTL (the plan derives it at 54% utilization), so the
# die no longer follows the netlist. No run has placed above 54.1%, and run R6 grew to
# 57% through repair and routed clean, so the stage stops above 55%.
set die_width 234.468
set die_height 180.360
set margin 2.16
set halo 2.16
set max_utilization 0.55

# Layout of the core
proc lay_out {die_width die_height} {
  global platform margin halo banks contexts keepout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $platform/openRoad/make_tracks.tcl
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]

  # Keep-out for the thermal and process monitor
  set centre_x [expr {0.40 * $die_width}]
  set centre_y [expr {0.55 * $die_height}]
  set keepout [list [expr {$centre_x - 10}] [expr {$centre_y - 10}] [expr {$centre_x + 10}] [expr {$centre_y + 10}]]

  # Window banks
  # Four pairs in two rows west of the keep-out, with the row gap around it. The left
  # bank of a pair is mirrored so that both pin edges face the pair's channel.
  set bank_width 16.72
  set bank_height 42.0
  set channel 15.0
  # The row gap holds the row rotation and the keep-out, with 5 um to spare on each side.
  set row_gap_half 15.0
  set upper_y [expr {$centre_y + $row_gap_half}]
  set lower_y [expr {$centre_y - $row_gap_half - $bank_height}]
  if {$lower_y - $core_bottom < $channel || $core_top - $upper_y - $bank_height < $channel} {
    utl::error FLW 2 "The window bank rows leave less than $channel um to the core edge."
  }
  set x [expr {$core_left + $channel}]
  foreach pair {0 1 2 3} {
    set left [lindex $banks [expr {2 * $pair}]]
    set right [lindex $banks [expr {2 * $pair + 1}]]
    set y [expr {$pair < 2 ? $upper_y : $lower_y}]
    if {$pair == 2} {
      set x [expr {$core_left + $channel}]
    }
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $bank_width + $channel}]
    place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $bank_width}]
  }

  # Context memories
  # An east column on the south core edge, pins west, the second one flush with the east edge.
  set context_width 20.33
  set x [expr {$core_right - $context_width}]
  foreach inst [lreverse $contexts] {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
    set x [expr {$x - $channel - $context_width}]
  }

  # Keep-out: no cells, and no wires or rows on M1 to M4
  create_blockage -region $keepout
  set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
  foreach name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout_dbu
  }
  lassign $keepout_dbu left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set west_sites [expr {($left - $origin_x) / $site_width}]
    set east_x [expr {$origin_x + (($right - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
  }

  # Taps and end caps, rows cut around the memories
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo
}

proc tap_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

lay_out $die_width $die_height
set tap_area [tap_area]

# Figures
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set context_height 166.6
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "Cells %.1f um2 (flops at scan size), taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts [format "Utilization at placement %.2f%%" [expr {100 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Context memory height margin %.3f um" [expr {$core_height - $context_height}]]
if {$core_height < $context_height + $halo} {
  utl::error FLW 3 "The core is [format %.2f $core_height] um tall, too short for standing context memories."
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $max_utilization} {
  utl::error FLW 5 [format "The netlist takes %.2f%% of the frozen core, over the %.0f%% that places." \
    [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# Monitor corridor
# The strip must stay clear of every window bank pin, since the block reaches the pins on
# M4 to M7 beside it.
source flow/corridor.tcl
set corridor [corridor_boxes]
lassign [dict get $corridor strip] strip_left strip_bottom strip_right strip_top
set nearest 1e9
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach geometry [$iterm getGeometries] {
      set shape [lindex $geometry 1]
      if {[$shape yMax] / double($dbu) <= $strip_bottom} continue
      set gap [expr {max($strip_left - [$shape xMax] / double($dbu), [$shape xMin] / double($dbu) - $strip_right)}]
      set nearest [expr {min($nearest, $gap)}]
    }
  }
}
puts [format "Corridor x %.3f to %.3f, y %.3f to %.3f um, over %s, %.3f um from the nearest bank pin" \
  $strip_left $strip_right $strip_bottom $strip_top [dict get $corridor bank] $nearest]
if {$nearest < $corridor_pin_clearance - 0.0005} {
  utl::error FLW 6 [format "A window bank pin lies %.3f um from the monitor corridor, under %.2f um." \
    $nearest $corridor_pin_clearance]
}

# Pins
# Each group is spread evenly over its stretch of an edge, one pin per track step.
proc place_edge_pins {pins side layer_name low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {$side in {west east}}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set step [expr {($high - $low) * $dbu / [llength $pins]}]
  if {$step < 3 * $pitch} {
    utl::error FLW 4 "[llength $pins] pins do not fit on $side between $low and $high um."
  }
  set die [$block getDieArea]
  set length 0.24
  set width [expr {[$layer getWidth] / double($dbu)}]
  set index 0
  foreach pin $pins {
    set target [expr {$low * $dbu + ($index + 0.5) * $step}]
    set track [expr {$first + round(($target - $first) / $pitch) * $pitch}]
    switch $side {
      west { set location [list [expr {$length / 2}] [expr {$track / double($dbu)}]] }
      east { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] [expr {$track / double($dbu)}]] }
      south { set location [list [expr {$track / double($dbu)}] [expr {$length / 2}]] }
    }
    set size [expr {$horizontal ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# West edge, north to south: source, window fill beside the banks, then descriptors,
# reset and scan inputs. Each group gets a stretch in proportion to its pins.
set fill_data [ports fill_data*]
set north_group [concat [ports src_ready] [ports src_valid] [ports src_data*]]
set middle_group [concat [lrange $fill_data 0 255] [ports fill_valid] [ports fill_ready] [lrange $fill_data 256 end]]
set south_group [concat [ports desc_ready] [ports desc_valid] [ports desc_data*] [ports rst_n] [ports scan_en] [ports scan_in*]]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set per_pin [expr {($core_top - $core_bottom) / ([llength $north_group] + [llength $middle_group] + [llength $south_group])}]
set south_top [expr {$core_bottom + $per_pin * [llength $south_group]}]
set north_bottom [expr {$core_top - $per_pin * [llength $north_group]}]
place_edge_pins [lreverse $north_group] west M4 $north_bottom $core_top
place_edge_pins [lreverse $middle_group] west M4 $south_top $north_bottom
place_edge_pins [lreverse $south_group] west M4 $core_bottom $south_top

# East edge: decisions in the middle and scan outputs below them, on M6 because the
# second context memory blocks M4 along the whole edge
set dec_group [concat [ports dec_valid] [ports dec_ready] [ports dec_data*]]
place_edge_pins $dec_group east M6 [expr {$core_bottom + 0.35 * $core_height}] [expr {$core_bottom + 0.65 * $core_height}]
place_edge_pins [ports scan_out*] east M6 [expr {$core_bottom + 0.10 * $core_height}] [expr {$core_bottom + 0.25 * $core_height}]

# Clock in the middle of the logic region, between the window banks and the context memories
set banks_east 0
foreach inst $banks {
  set banks_east [expr {max($banks_east, [[$inst getBBox] xMax])}]
}
set contexts_west [[[lindex $contexts 0] getBBox] xMin]
set clock_x [expr {($banks_east + $contexts_west) / 2.0 / $dbu}]
place_edge_pins [ports clk] south M5 [expr {$clock_x - 1}] [expr {$clock_x + 1}]

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $build/2_1_floorplan.odb
