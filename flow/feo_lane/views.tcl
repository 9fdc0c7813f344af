source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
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
# The top's router left shorts against merged, bloated obstructions that
# reached over the pins at the pin edge; obstructions as drawn everywhere
# (735,000 rectangles) made the router's rule checker spend many minutes on
# every tile over a lane. Both are written, and joined: drawn in a strip along
# the pin edge, merged elsewhere.
if {$view_corner eq "SS"} {
  set merged [file join $folder $design.merged.lef]
  set drawn [file join $folder $design.drawn.lef]
  write_abstract_lef $merged
  write_abstract_lef -bloat_factor 0 $drawn
  puts [exec python3 [file join [file dirname [info script]] .. common abstract_merge.py] \
    --merged $merged --drawn $drawn --edge $abstract_edge --strip $abstract_strip \
    --layers [join $abstract_drawn_layers ,] --out [file join $folder $design.lef]]
}
