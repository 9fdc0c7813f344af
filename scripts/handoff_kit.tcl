set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]

set kit_lefs {}
foreach vt {L R SL} {
  lappend kit_lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $macro_masters {
  lappend kit_lefs [file join $platform_dir lef $master.lef]
}

# the macros have a typical view only, which serves every corner
proc kit_libs {corner} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [lindex [lsort [glob [file join $::platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]] 0]
    }
  }
  foreach master $::macro_masters {
    lappend libs [file join $::platform_dir lib NLDM $master.lib]
  }
  return $libs
}
