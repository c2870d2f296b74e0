# Global routing and repair on its parasitics
source flow/corners.tcl
source flow/reports.tcl
source flow/clock_balance.tcl
source flow/hold_repair.tcl
read_db $build/4_2_clock_repair.odb
set ::clock_tree_built 1
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# Routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $build/reports
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Constraints on the routes' parasitics, as after the tree
estimate_parasitics -global_routing
source constraints/func.sdc
estimate_parasitics -global_routing
report_clock_arrivals clk
report_port_registers clk
report_port_reference clk

# Memories and port registers again, on the routes' parasitics, where they are more than
# 15 and 25 ps off: one move a round, then the moved clock nets are routed again. (At 20 ps
# the port registers were 606, all within 24 ps, on the first run with balancing.)
set ::clock_balance::parasitics -global_routing
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  set moved [::clock_balance::balance clk [::clock_balance::memory_sinks] 15 20 BUFx12_ASAP7_75t_L 1]
  incr moved [::clock_balance::balance clk [port_register_pins] 25 18 BUFx4_ASAP7_75t_L 1]
  ::clock_balance::place_memory_drivers
  detailed_placement
  global_route -end_incremental
  if {!$moved} break
}
estimate_parasitics -global_routing
report_clock_arrivals clk
report_port_registers clk
report_port_reference clk
puts "Before repair"
report_worst_slack -max
report_worst_slack -min

# Repair
# Long routes on M2 and M3 break the slew limit where placement saw none, so the design
# is repaired first. Each repair is followed by legalization and a reroute of the nets
# that moved, and the reroutes make new long routes, hence the second round.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

# The margins are the 95th percentile of the estimate's optimism over the worst 200
# endpoints of run R5's extraction (run C3): the estimate cannot know the detailed
# router's detours, so endpoints repaired to 3 and 5 ps came out 38 and 16 ps worse.
# The block's own hold margin is left to the ECO: at 18 ps here (13 plus that margin) the
# first trial found 8,704 endpoints to repair where 13 ps had found 1,840.
set setup_margin 27
set hold_margin 13
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_final.rpt
::clock_balance::remove_orphans
global_connect

# Checks
if {[check_placement -verbose] > 0} {
  utl::error FLW 50 "Placement is not legal after global routing."
}

# Timing at both corners on global-route parasitics
estimate_parasitics -global_routing
report_design_area
report_clock_arrivals clk
report_port_registers clk
report_clock_skew
report_stage_timing 5_1_global_route
report_port_reference clk
report_input_hold 5_1_global_route
unset_case_analysis [get_ports scan_en]
puts "Hold with scan_en free"
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

write_guides $build/5_1_route.guide
write_db $build/5_1_global_route.odb
