source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
set ::clock_tree_built 1
open_stage 8_global_route
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_barred_cells]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc [report_file 9_route.drc.rpt] -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
# the abstract shows the strip open to the top
remove_pin_edge_strip $pin_edge_layers $pin_edge_strip

# repair on extracted wires, with the reference register chosen on them
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef [file join $build_dir 9_route.repair.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints $::env(LAYOUT_SDC)
# Setup repair on routed wires would take out a buffer at a port,
# hold buffers among them, and leave the port on bare logic.
set port_buffers [port_buffer_cells]
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
repair_routed $routed_setup_margin $routed_hold_margin
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}

filler_placement $fill_cells
global_connect
check_placement

save_stage 9_route

report_placement_figures 9_route
