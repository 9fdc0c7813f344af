source [file join [file dirname [info script]] .. $::env(LAYOUT_LEVEL) setup.tcl]

# the final layout at one corner a session, with the parasitics read ahead of
# the constraints, whose port budgets follow the extracted clock tree
set corners [list [dict get {SS slow TT typical FF fast} $::env(LAYOUT_CORNER)]]
set ::clock_tree_built 1
open_stage 10_eco
read_corner_parasitics [file join $build_dir final ${design}_$::env(LAYOUT_CORNER).spef]
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_stage_timing final_$::env(LAYOUT_CORNER)
