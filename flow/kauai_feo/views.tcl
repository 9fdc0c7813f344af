source [file join [file dirname [info script]] setup.tcl]

# hand-off views of the cluster, one corner a session as for the lane
set view_corner $::env(LAYOUT_CORNER)
set corners [list [dict get {SS slow TT typical FF fast} $view_corner]]
set ::writing_views 1
set ::clock_tree_built 1
open_stage 10_eco
read_spef [file join $build_dir final ${design}_$view_corner.spef]
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set folder [file join $build_dir views]
file mkdir $folder
write_timing_model -library_name ${design}_$view_corner [file join $folder ${design}_$view_corner.lib]
if {$view_corner eq "SS"} {
  write_abstract_lef [file join $folder $design.lef]
}
