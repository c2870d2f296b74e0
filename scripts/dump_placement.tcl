# Instance boxes of a placed database, one line each, for the layout picture
# Usage: openroad -exit -no_init scripts/dump_placement.tcl with DB and OUT in the environment
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out [format "die - %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [format "keepout - %.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Monitor corridor: the routing obstructions above M4
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getRoutingLevel] < 5} continue
  puts $out [format "corridor - %.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_SPACER"} {
    # fill cells of a finished layout are left out of the picture
    continue
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  set unit [lindex [split [$inst getName] .] 0]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
