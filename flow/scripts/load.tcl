set platform $::env(FLOW_HOME)/platforms/asap7
set build build/cygnus_ser
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128}

# LIBERTY AT SS
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# CELLS KEPT OUT OF REPAIR
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
