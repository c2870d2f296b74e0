# Slow-corner views
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
  }
}
foreach memory {fakeram_256x64 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
