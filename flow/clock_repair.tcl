# Timing repair after the clock tree, at the slow and fast corners together
source flow/corners.tcl
source flow/reports.tcl
read_db $build/4_1_clock_tree.odb
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set ::clock_tree_built 1

# Constraints
# Port budgets count from the register nearest the mean clock arrival, which exists only
# now that the tree is balanced. Sourced before the balancing, they counted from a register
# that the balancing then moved, by up to 50 ps.
source constraints/func.sdc
estimate_parasitics -placement

# Setup, then hold
# Hold is repaired with scan_en free, so that the shift paths into SI are covered too.
repair_timing -setup -setup_margin 5 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]

# Legalization moves the new buffers, and a first hold pass stops short on some scan
# paths, so both repairs get one more round.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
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
unset_case_analysis [get_ports scan_en]
puts "Hold with scan_en free"
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

write_db $build/4_2_clock_repair.odb
