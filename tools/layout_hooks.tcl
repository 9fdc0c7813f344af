# options of the router's own that the layout flow appends to its commands

# The tree builder's skew limit, in the lane only. At 10 ps it padded the
# ungated branches to match the clock gates' own, and the routed lane missed
# setup by 6 ps more in each of three runs than at 30 ps. The port registers
# still lie within 27 ps of the mean arrival, against sign-off's 55 ps. At the
# top a limit only lengthened the tree (latency up to 512 ps, against 451 ps).
if {$::design eq "feo_lane"} {
  set ::clock_tree_options {-max_skew 30}
}

# Hold repair at the top pads only the ends that miss the margin. Left to
# itself it also pads ends that meet it narrowly, which took 2,684 buffers for
# 40 ends at the top's global route and crowded the spine. In the lane the
# padding is kept: without it FF hold at routing fell from -14.6 to -24.2 ps.
if {$::design eq "kauai_feo"} {
  set ::hold_repair_options {-hold_missed_only}
}

# timing repair on extracted wires, with rerouting of what it changes
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::extraction_rules]
}

# Repair on a routed layout moves no cell that it keeps and leaves the clock
# tree as it stands, so that only the nets of new and resized cells are
# routed again. Hold is mended only where it misses: the padding of ends that
# meet it narrowly took 415 buffers on a lane whose hold was met.
proc repair_extracted {setup_margin hold_margin} {
  set options {-skip_cell_moves -skip_placing_again}
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}$options
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$options
}
