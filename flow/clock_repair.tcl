# Timing repair after the clock tree, at the slow and fast corners together
source flow/corners.tcl
source flow/reports.tcl
source flow/hold_repair.tcl
read_db $build/4_1_clock_tree.odb
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set ::clock_tree_built 1

# Constraints
# Port budgets count from the register nearest the mean clock arrival, which exists only
# now that the tree is balanced, and only with the clock nets' parasitics. Sourced before
# the balancing, they counted from a register that the balancing then moved, by up to
# 50 ps, and sourced before the parasitics from one picked on pin loads alone.
estimate_parasitics -placement
source constraints/func.sdc
estimate_parasitics -placement
file mkdir $build/reports
report_port_reference clk
report_input_hold 4_2_before

# Setup, then hold
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_hold 8

# Legalization moves the new buffers, and a first hold pass stops short on some scan
# paths, so both repairs get one more round.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_hold 8
detailed_placement
optimize_mirroring
global_connect

# Checks
if {[check_placement -verbose] > 0} {
  utl::error FLW 40 "Placement is not legal after the repair."
}

# Timing at both corners, with the propagated clock
file mkdir $build/reports
estimate_parasitics -placement
report_design_area
report_clock_arrivals clk
report_port_registers clk
report_clock_skew
report_stage_timing 4_2_clock_repair
report_port_reference clk
report_input_hold 4_2_clock_repair
unset_case_analysis [get_ports scan_en]
puts "Hold with scan_en free"
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

write_db $build/4_2_clock_repair.odb
