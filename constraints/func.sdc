# Function mode of skip_engine, in ps and fF
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift is off in this mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The timing views for the top level leave every input undriven, since the top level
# times its own drivers. A driving cell on the clock port would be counted into every arc
# of the view; one on a data input is counted into that input's arcs. Written from the
# layout of run R7 at the fast corner, the views with the data inputs driven by BUFx2 held
# dec_ready's hold constraint 7.6 ps lower than the views without (198.98 against
# 206.60 ps), so a top level would have read hold at the block's inputs that much better
# than it is.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the cells' derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Port budgets count from the registers' mean clock arrival.
set outside [at_mean_arrival clk]

# Descriptor stream
set desc_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 420 $desc_in
set_input_delay {*}$outside -min 0 $desc_in
set_output_delay {*}$outside -max 420 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Source stream
set src_in [get_ports {src_valid src_data[*]}]
set_input_delay {*}$outside -max 375 $src_in
set_input_delay {*}$outside -min 0 $src_in
set_output_delay {*}$outside -max 375 [get_ports src_ready]
set_output_delay {*}$outside -min 0 [get_ports src_ready]

# Window fill stream
set fill_in [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$outside -max 470 $fill_in
set_input_delay {*}$outside -min 0 $fill_in
set_output_delay {*}$outside -max 470 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# Decision stream
set dec_out [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$outside -max 375 $dec_out
set_output_delay {*}$outside -min 0 $dec_out
set_input_delay {*}$outside -max 375 [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]

# Reset and scan pins
set other_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 469 $other_in
set_input_delay {*}$outside -min 0 $other_in
set_output_delay {*}$outside -max 469 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
