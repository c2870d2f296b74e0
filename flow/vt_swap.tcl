# Threshold-voltage swaps on the routed layout, after the ECO rounds
#
# Cells change only to another flavour of the same outline, faster on setup paths and
# slower on hold paths, so no wire moves and the routing stays as the ECO left it. With
# setup and hold met by their margins the database passes through unchanged.
source flow/corners.tcl
source flow/reports.tcl
source flow/flavour_swap.tcl
source flow/hold_repair.tcl
read_db $build/5_4_eco.odb
set ::clock_tree_built 1
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_4_eco.spef
}
source constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_4_eco.spef
}
report_port_reference clk

# On run R5's final layout this extraction gave sign-off's own worst slack (-2.9 and
# -5.8 ps), so small margins serve.
set setup_margin 3
set hold_margin $hold_target
set setup [sta::worst_slack_cmd max]
set hold [::flavour_swap::hold_slack]
puts [format "Before the swaps: setup %.1f ps, hold %.1f ps (scan_en free)" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

if {$setup * 1e12 >= $setup_margin && $hold * 1e12 >= $hold_margin} {
  puts "Nothing to swap."
} else {
  set faster [::flavour_swap::setup $setup_margin]
  set setup [sta::worst_slack_cmd max]
  set slower [::flavour_swap::hold $hold_margin [expr {min($setup_margin, $setup * 1e12)}]]
  set setup [sta::worst_slack_cmd max]
  set hold [::flavour_swap::hold_slack]
  puts [format "After %d faster and %d slower cells: setup %.1f ps, hold %.1f ps (scan_en free)" \
    $faster $slower [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

report_worst_slack -max
report_tns
report_design_area
write_db $build/5_5_vt_swap.odb
