source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
set ::clock_tree_built 1
open_stage 8_global_route
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc [report_file 9_route.drc.rpt] -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

filler_placement $fill_cells
global_connect
check_placement

save_stage 9_route

report_placement_figures 9_route
