source [file join [file dirname [info script]] setup.tcl]

switch $::env(LAYOUT_STEP) {
  global {
    open_stage 3_pdn
    read_constraints $::env(LAYOUT_SDC)
    global_placement -timing_driven -density $place_density
    save_stage 4_global_place
  }
  detail {
    open_stage 5_scan_stitch
    read_constraints $::env(LAYOUT_SDC)
    estimate_parasitics -placement

    # every input that switches meets a buffer before its register
    buffer_ports -inputs
    buffer_logic_outputs $port_buffer
    repair_design
    global_connect

    # the hold strips steered global placement only: the legalizer takes the
    # taps under them for misplaced cells, and hold repair needs the room
    foreach blockage [[ord::get_db_block] getBlockages] {
      if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
      }
    }
    detailed_placement
    check_placement
    estimate_parasitics -placement
    report_setup_timing 6_place
    report_placement_figures 6_place

    # floorplan IR run: macros at the limits' figures, logic spread evenly over the cells
    set macro_power [limits_macro_power [file join signoff $design.limits.toml]]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_power [$master getName]]}]
      } elseif {[$master getType] eq "CORE"} {
        lappend cells [$inst getName]
      }
    }
    set cell_power [expr {1e-3 * $logic_power_mw / [llength $cells]}]
    foreach name $cells {
      set_pdnsim_inst_power -inst $name -power $cell_power
    }
    foreach net {VDD VSS} {
      report_ir 6_place $net $supply_volts -source_type FULL
    }

    save_stage 6_place
    write_estimated_abstract [file join $build_dir $design.lef] "placed, not routed"
  }
}
