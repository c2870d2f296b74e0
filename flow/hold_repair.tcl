# Hold repair with the hold cells
#
# The platform's list of cells to avoid bars every *xp* cell, and with it the hold cells
# HB1xp67 to HB4xp67 (RVT), so hold repair used BUFx2 at 11 to 15 ps a cell at FF. The
# hold cells give about 12 to 34 ps for 0.058 to 0.102 um2 against BUFx2's 0.073. They are
# freed for the length of each hold repair only, so that setup and slew repair and the
# flavour swaps keep to the stock list. Hold is repaired with scan_en free, so that the
# shift paths into SI are covered too.
proc repair_hold {margin} {
  set cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  set names [lsort -unique [lmap cell $cells {get_property $cell name}]]
  if {[llength $names] != 4} {
    utl::error FLW 95 "Found the RVT hold cells [join $names {, }], not four."
  }
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells

  # A hold cell adds about 80 ps at SS, which some paths cannot take in setup (scan_en
  # into SE, in clock repair of the first trial), so BUFx2 repairs what is left.
  if {[sta::worst_slack_cmd min] * 1e12 < $margin} {
    repair_timing -hold -hold_margin $margin
  }
  set_case_analysis 0 [get_ports scan_en]
}

# Hold margin that the block keeps at FF beyond the hold uncertainty, on the extracted
# layout, for the top level's own clock (derived in the plan, Hold margin)
set hold_target 5.0
