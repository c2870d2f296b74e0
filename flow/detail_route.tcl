# Detailed routing
set build $::env(BUILD)
read_db $build/5_1_global_route.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED_ROUTE_END_ITERATION stops the router early, for a look at its markers only.
set iterations {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set iterations [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
}
detailed_route {*}$iterations \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -output_maze $build/logs/5_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# Checks
# A route that ends with any violation is not written: signoff's DRC samples only some
# windows, so the router's own count at zero is the condition for a clean route.
set violations [detailed_route_num_drvs]
puts "Router violations at the end: $violations"
if {$violations > 0} {
  utl::error FLW 63 "Detailed routing ended with $violations violations (see 5_2_route_drc.rpt)."
}
# The platform has no antenna rules, so the check finds nothing unless that changes.
set antennas [check_antennas -report_file $build/reports/5_2_antennas.txt]
puts "Antenna violations: $antennas"
if {![design_is_routed]} {
  utl::error FLW 60 "Some nets are not routed."
}
report_design_area

write_db $build/5_2_detail_route.odb
