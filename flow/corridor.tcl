# Corridor for the monitor's wires
#
# The top level reaches the monitor over the keep-out through a strip that runs from the
# keep-out's south edge to the block's north edge, over the upper window bank that begins
# inside the keep-out. The strip starts 0.68 um east of that bank's pin shapes, so that
# the pins keep their access, and ends at the keep-out's east edge, so that the pin
# channel west of it keeps M5 to M7. The top gets M7 along the strip, and M5 to M7 where
# it lies over the keep-out, to drop onto the monitor's M4. Block wires stay two tracks
# clear of both.

set corridor_pin_clearance 0.68
set corridor_strip_layers {M7}
set corridor_patch_layers {M5 M6 M7}
set corridor_spacing_tracks 2

# Keep-out from its placement blockage, in um
proc corridor_keepout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard $blockage
    }
  }
  if {[llength $hard] != 1} {
    utl::error FLW 110 "Expected the keep-out as the only hard placement blockage, found [llength $hard]."
  }
  set box [[lindex $hard 0] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# Window bank whose west pin column lies over the keep-out, north of it
proc corridor_bank {keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $keepout left bottom right top
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    if {[$inst getOrient] eq "R0" && $west > $left && $west < $right && [$box yMin] / double($dbu) >= $top} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 111 "Expected one window bank with its pins over the keep-out, found [llength $found]."
  }
  return [lindex $found 0]
}

# Strip and patch, each {left bottom right top} in um
proc corridor_boxes {} {
  global corridor_pin_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [corridor_keepout]
  lassign $keepout keep_left keep_bottom keep_right keep_top
  set bank [corridor_bank $keepout]
  set pin_column [[$bank getBBox] xMin]
  foreach iterm [$bank getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach geometry [$iterm getGeometries] {
      set pin_column [expr {max($pin_column, [[lindex $geometry 1] xMax])}]
    }
  }
  set pin_column [expr {$pin_column / double($dbu)}]
  set left [expr {$pin_column + $corridor_pin_clearance}]
  set north [expr {[[$block getDieArea] yMax] / double($dbu)}]
  if {$left >= $keep_right - 1.0} {
    utl::error FLW 112 [format "The corridor's west edge %.3f um leaves no strip west of the keep-out's east edge %.3f um." $left $keep_right]
  }
  return [dict create \
    strip [list $left $keep_bottom $keep_right $north] \
    patch [list $left $keep_bottom $keep_right $keep_top] \
    pin_column $pin_column bank [$bank getName]]
}

# A box grown by the layer's spacing tracks on every side
proc corridor_grown {box layer_name} {
  global corridor_spacing_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set margin [expr {$corridor_spacing_tracks * [$layer getPitch] / double($dbu)}]
  lassign $box left bottom right top
  set die [$block getDieArea]
  return [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
    [expr {min($top + $margin, [$die yMax] / double($dbu))}]]
}
