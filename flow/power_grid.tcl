# Power grid of skip_engine
source flow/libraries.tcl
read_db $build/2_1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M1 and M2 rails follow the rows, so they stop where the rows stop at the keep-out.
# The top level feeds the block on its M8 and M9 straps.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0

# The stock via arrays between M6 and M7, and between M8 and M9, break the cut spacing of
# the DRC deck, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grids
# The memories have their supply on M4 across their width, which the core M5 straps cross.
# The grid's halo is 2.1 um, not the 2.16 um of the rows' cut: with 2.16 its edge above
# the lower row of window banks fell on the VSS rail at y = 86.4 um, the first row's lower
# rail, and pdngen left that rail without via stacks for 43.2 um (run R3: 2.51% static drop
# there). With 2.1 every rail has a via stack at each M5 strap, 5.4 um apart at most.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_2048x39} \
  -halo {2.1 2.1 2.1 2.1}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Checks
# M8 and M9 have no resistance in the platform, which stops the flow's drop analysis, so
# they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Cells are not placed yet, so only the grid and what is placed are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/2_2_power_grid.odb
