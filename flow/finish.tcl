# Fill, final database and GDS
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
read_db $build/5_5_vt_swap.odb

# Fill
# Only plain fillers go in after routing, since decap cells carry M1 that can meet the
# wires. The placer fills beside each cell with the filler of the same threshold voltage.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
if {[check_placement -verbose] > 0} {
  utl::error FLW 70 "Placement is not legal after fill."
}

# Figures
set counts [dict create logic 0 fill 0 tap 0 macro 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts fill
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts tap
  } else {
    dict incr counts logic
  }
}
puts [format "Cells %d, fill %d, taps %d, macros %d" \
  [dict get $counts logic] [dict get $counts fill] [dict get $counts tap] [dict get $counts macro]]
report_design_area

# Final views
# The database goes out before any extraction, which would drop the router's patches.
write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def

# GDS
# KLayout finds the LEF files relative to the DEF, so the technology file is written
# beside it. The fakerams have no layout in the platform and stay empty cells.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram7_2048x39} {
  lappend lefs $platform/lef/$memory.lef
}
set gds_files [lmap flavour {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/final.lyt \
  --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=skip_engine -rd in_def=$build/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "GDS $build/final.gds, [file size $build/final.gds] bytes"
