source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
set ::clock_tree_built 1
open_stage 9_route
read_corner_parasitics [file join $build_dir 9_route.spef]
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_barred_cells]
report_stage_timing 9_route

set misses [timing_misses $eco_setup_margin $eco_hold_margin]
if {[llength $misses] == 0} {
  puts "10_eco: nothing fails, the routed layout is kept as it is"
  save_stage 10_eco
  write_final
  write_eco_report 10_eco [dict create added {} removed {} resized {} moved {} nets {}]
} else {
  puts "10_eco: repairs [join $misses {, }]"

  remove_fillers
  set before [layout_snapshot]
  global_route -start_incremental
  # the port buffers stay, as in the route stage
  set port_buffers [port_buffer_cells]
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  repair_extracted $eco_setup_margin $eco_hold_margin
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }
  legalize_changes $before
  set changes [layout_changes $before]
  destroy_wires [dict get $changes nets]
  global_route -end_incremental

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  detailed_route -output_drc [report_file 10_eco.drc.rpt] -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

  filler_placement $fill_cells
  global_connect
  check_placement

  save_stage 10_eco
  write_final
  write_eco_report 10_eco $changes
  report_placement_figures 10_eco
}
