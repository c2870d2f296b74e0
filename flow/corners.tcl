# Slow and fast corners
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# The memories have one view, which both corners read.
suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$issue
    }
  }
  foreach memory {fakeram_256x64 fakeram7_2048x39} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}
