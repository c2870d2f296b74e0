# Global placement
source flow/libraries.tcl
read_db $build/2_3_scan.odb
read_sdc constraints/func.sdc
source flow/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
# Scan flops stand in the netlist now, and may be resized like any other cell.
unset_dont_use [get_lib_cells */SDFH*]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_placement -routability_driven -timing_driven -density 0.60

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
