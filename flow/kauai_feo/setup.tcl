set design kauai_feo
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

# the lane as a hardened block, from the abstract and timing views of its routed layout
set lane_build $::env(LAYOUT_LANE)
lappend macro_lefs [file join $lane_build views feo_lane.lef]
foreach {corner tag} {slow SS typical TT fast FF} {
  set lane_view [file join $lane_build views feo_lane_$tag.lib]
  if {[file exists $lane_view]} {
    dict lappend corner_libs $corner $lane_view
  }
}
set slow_libs [dict get $corner_libs slow]

proc set_rc {} {
  source [file join $::platform_dir setRC.tcl]
  # clock wires are estimated on M5 instead of the platform's average
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance, which stops the IR analysis:
  # take the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Setup repair may take out the buffer behind an input port. Each input but
# the clocks that then meets logic gets one again.
proc restore_top_port_buffers {master clock_ports} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set name port_[string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $master \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  puts "ports: $count inputs take a buffer again"
}
