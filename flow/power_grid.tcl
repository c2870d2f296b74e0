# Power grid of skip_engine
source flow/libraries.tcl
read_db $build/2_1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M1 and M2 rails follow the rows, so they stop where the rows stop at the keep-out.
# The top level feeds the block on its M8 and M9 straps.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0

# The stock via arrays between M6 and M7, and between M8 and M9, break the cut spacing of
# the DRC deck, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grids
# The memories have their supply on M4 across their width, which the core M5 straps cross.
# The grid's halo is 2.1 um, not the 2.16 um of the rows' cut: with 2.16 its edge above
# the lower row of window banks fell on the VSS rail at y = 86.4 um, the first row's lower
# rail, and pdngen left that rail without via stacks for 43.2 um (run R3: 2.51% static drop
# there). With 2.1 every rail has a via stack at each M5 strap, 5.4 um apart at most.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_2048x39} \
  -halo {2.1 2.1 2.1 2.1}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Straps over the keep-out and the corridor
# pdngen cuts supply straps at any routing obstruction in its input, so the corridor's
# obstructions come after the grid, and the grid is checked here to be whole over them.
source flow/corridor.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corridor [corridor_boxes]
set keepout [corridor_keepout]
set bank [$block findInst [dict get $corridor bank]]
set bank_box [$bank getBBox]
lassign [dict get $corridor strip] strip_left strip_bottom strip_right
set strip_over_bank [list $strip_left $strip_bottom $strip_right [expr {[$bank_box yMax] / double($dbu)}]]

proc straps_across {net layer_name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
      if {$vertical} {
        set across [expr {[$wire xMin] >= $left && [$wire xMax] <= $right && [$wire yMin] <= $bottom && [$wire yMax] >= $top}]
      } else {
        set across [expr {[$wire yMin] >= $bottom && [$wire yMax] <= $top && [$wire xMin] <= $left && [$wire xMax] >= $right}]
      }
      incr count $across
    }
  }
  return $count
}

set grid_failures {}
foreach {layer_name box_name box minimum} [list \
  M5 keep-out $keepout 3 M6 keep-out $keepout 3 M7 keep-out $keepout 1 M7 "corridor over the bank" $strip_over_bank 1] {
  foreach net {VDD VSS} {
    set count [straps_across $net $layer_name $box]
    puts "Grid: $count $net straps on $layer_name cross the $box_name whole"
    if {$count < $minimum} {
      lappend grid_failures "$net has $count straps on $layer_name across the $box_name, expected $minimum or more"
    }
  }
}

# Via stacks of the pin channel's rows
# Every rail of a row in the channel beside the corridor's bank needs a via from M2 up,
# or its cells hang on rails fed from the channel's ends.
set channel_right [$bank_box xMin]
set channel_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64" || [[$inst getBBox] yMin] != [$bank_box yMin]} continue
  if {[[$inst getBBox] xMax] <= $channel_right} {
    set channel_left [expr {max($channel_left, [[$inst getBBox] xMax])}]
  }
}
set rails 0
set bare {}
foreach net {VDD VSS} {
  set stacks {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
      lappend stacks [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M2"} continue
      if {[$wire yMin] < [$bank_box yMin] || [$wire yMax] > [$bank_box yMax]} continue
      if {[$wire xMax] <= $channel_left || [$wire xMin] >= $channel_right} continue
      incr rails
      set joined 0
      foreach stack $stacks {
        lassign $stack left bottom right top
        if {$bottom < [$wire yMax] && $top > [$wire yMin] && $left >= max($channel_left, [$wire xMin]) && $right <= min($channel_right, [$wire xMax])} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend bare [format "%s at y %.3f" $net [expr {[$wire yMin] / double($dbu)}]]
      }
    }
  }
}
puts [format "Grid: %d rail pieces in the pin channel x %.3f to %.3f um, %d without a via stack" \
  $rails [expr {$channel_left / double($dbu)}] [expr {$channel_right / double($dbu)}] [llength $bare]]
if {$rails == 0} {
  lappend grid_failures "no rail found in the pin channel beside [dict get $corridor bank]"
}
if {[llength $bare] > 0} {
  lappend grid_failures "[llength $bare] channel rails without a via stack, first [lindex $bare 0]"
}
if {[llength $grid_failures] > 0} {
  utl::error FLW 50 "Grid not whole around the monitor corridor: [join $grid_failures {; }]"
}

# Corridor obstructions
# The top gets M7 along the strip and M5 to M7 over the patch. Block wires keep two
# tracks from both, to avoid coupling to the top's wires that neither extraction sees.
foreach {part layers} [list strip $corridor_strip_layers patch $corridor_patch_layers] {
  foreach layer_name $layers {
    set box [lmap value [corridor_grown [dict get $corridor $part] $layer_name] {expr {round($value * $dbu)}}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$box
    puts [format "Corridor obstruction on %s over the %s: %.3f %.3f %.3f %.3f um" $layer_name $part \
      {*}[lmap value $box {expr {$value / double($dbu)}}]]
  }
}

# Checks
# M8 and M9 have no resistance in the platform, which stops the flow's drop analysis, so
# they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Cells are not placed yet, so only the grid and what is placed are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/2_2_power_grid.odb
