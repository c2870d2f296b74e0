# Detailed routing
set build $::env(BUILD)
read_db $build/5_1_global_route.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -output_maze $build/logs/5_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# Checks
# The platform has no antenna rules, so the check finds nothing unless that changes.
set antennas [check_antennas -report_file $build/reports/5_2_antennas.txt]
puts "Antenna violations: $antennas"
if {![design_is_routed]} {
  utl::error FLW 60 "Some nets are not routed."
}
report_design_area

write_db $build/5_2_detail_route.odb
