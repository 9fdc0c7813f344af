source [file join [file dirname [info script]] setup.tcl]

switch $::env(LAYOUT_STEP) {
  global {
    open_stage 3_pdn
    read_constraints $::env(LAYOUT_SDC)
    # Global placement fills a band of rows along each lane row's pin edge
    # to at most spine_edge_density percent: the top's wires turn there into
    # the lane pins, and at 45% throughout, global routing came out a track
    # short on gcell edges beside them. The bands go again before the cells
    # are legalized, since taps and row ends stand in those rows.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set spine_bottom [$die yMin]
    set spine_top [$die yMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $lane_master} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMax] < $middle} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
      } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
      }
    }
    set low [expr {[microns $spine_bottom] + $lane_keepout}]
    set high [expr {[microns $spine_top] - $lane_keepout}]
    set x0 [microns [$die xMin]]
    set x1 [microns [$die xMax]]
    set edge_bands [list \
      [create_blockage -region [list $x0 $low $x1 [expr {$low + $spine_edge_band}]] -max_density $spine_edge_density] \
      [create_blockage -region [list $x0 [expr {$high - $spine_edge_band}] $x1 $high] -max_density $spine_edge_density]]
    global_placement -timing_driven -routability_driven -density $place_density
    foreach band $edge_bands {
      odb::dbBlockage_destroy $band
    }
    save_stage 4_global_place
  }
  detail {
    open_stage 5_scan_stitch
    read_constraints $::env(LAYOUT_SDC)
    estimate_parasitics -placement

    # every input that switches meets a buffer before its logic, and every
    # output leaves through a buffer (sign-off's electrical rule)
    buffer_ports -inputs -outputs
    repair_design
    global_connect
    detailed_placement
    check_placement
    estimate_parasitics -placement
    report_setup_timing 6_place
    report_placement_figures 6_place

    # floorplan IR run: each lane at its macros' and logic's estimate, the
    # top's logic spread evenly over its cells, fed at the bumps
    set macro_power [limits_macro_power [file join signoff feo_lane.limits.toml]]
    set lane_power $lane_logic_power_mw
    foreach {master count} {fakeram_256x64 2 fakeram7_128x64 1 fakeregfile_128x64 2 fakeregfile_64x64 2} {
      set lane_power [expr {$lane_power + $count * [dict get $macro_power $master]}]
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq $lane_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $lane_power}]
      } elseif {[$master getType] eq "CORE"} {
        lappend cells [$inst getName]
      }
    }
    set cell_power [expr {1e-3 * $top_logic_power_mw / [llength $cells]}]
    foreach name $cells {
      set_pdnsim_inst_power -inst $name -power $cell_power
    }
    puts [format "6_place: IR run with %.1f mW a lane and %.1f mW of top logic" $lane_power $top_logic_power_mw]
    foreach net {VDD VSS} {
      report_ir 6_place $net $supply_volts -vsrc [file join $build_dir power_sources_$net.csv]
    }

    save_stage 6_place
  }
}
