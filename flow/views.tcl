# Hand-off views for chip integration, one corner a session
#
# With several corners loaded, a timing view of the fast corner gets the slow corner's
# clock-to-output, which would hide hold misses at the top. So each session loads one
# corner (CORNER = slow, typical or fast), and make runs it three times. The abstract LEF,
# the netlist, the SDC and the SPEF come from the typical session.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set views $build/views
file mkdir $views

suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$issue
  }
}
foreach memory {fakeram_256x64 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $build/final.odb

# Parasitics
# Extraction drops the router's patches from the database, which is therefore not written
# again here. The SDC sets output loads, and a load set after the parasitics is timed
# wrongly until they are read again, so the extracted SPEF is written, the SDC read, and
# the SPEF read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/skip_engine_$corner.spef
write_spef $spef
set ::clock_tree_built 1
set ::timing_view 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# The model counts the clock's source latency, which the top level sets itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name skip_engine_$corner $views/skip_engine_$corner.lib
if {$corner eq "typical"} {
  write_sdc -no_timestamp $views/skip_engine.sdc
  write_abstract_lef -bloat_occupied_layers $views/skip_engine.lef
  write_verilog $views/skip_engine.v
}
if {$corner eq "typical"} {
  file rename -force $spef $views/skip_engine.spef
} else {
  file delete $spef
}
puts "Views for $corner in $views"
