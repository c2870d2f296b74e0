# Repair and detailed placement
source flow/libraries.tcl
read_db $build/3_2_scan_chains.odb
read_sdc constraints/func.sdc
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
# Scan flops stand in the netlist now, and may be resized like any other cell.
unset_dont_use [get_lib_cells */SDFH*]

# Repair
# repair_design leaves constant nets alone, and scan_en is one in function mode, so its
# tree is built with the case analysis lifted. Only then are the function paths repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp

detailed_placement

# Legalization moves cells off the spots that repair chose, so the paths get one more round.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
global_connect

# Checks
if {[check_placement -verbose] > 0} {
  utl::error FLW 30 "Placement is not legal."
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {![check_setup -verbose]} {
  utl::error FLW 31 "The constraints leave paths unchecked."
}

# Timing at the slow corner, with an ideal clock
file mkdir $build/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay max -group_path_count 40 -format end > $build/reports/3_3_place_endpoints.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $build/reports/3_3_place_paths.txt

write_db $build/3_3_place.odb
