set design feo_lane
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. common flow.tcl]
source [file join $flow_dir .. common scan.tcl]
source [file join $flow_dir settings.tcl]

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

# kit views
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}

set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $platform_dir lef $master.lef]
}

# each corner in every Vt, and the macros' typical views in all of them
set corner_libs {}
foreach {corner tag} {slow SS typical TT fast FF} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [lindex [lsort [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]] 0]
    }
  }
  foreach master $macro_masters {
    lappend libs [file join $platform_dir lib NLDM $master.lib]
  }
  dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs slow]

proc set_rc {} {
  source [file join $::platform_dir setRC.tcl]
  # clock wires are estimated on M5 instead of the platform's average
  set_wire_rc -clock -layer M5
}
