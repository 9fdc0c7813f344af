source [file join [file dirname [info script]] .. $::env(LAYOUT_LEVEL) setup.tcl]

# The final layout at one corner a session, timed by OpenROAD as at sign-off.
# The router's timer derates the clock path to the reference register of an
# output budget as a capture path, which read the lane's output ports 12 to
# 17 ps worse than sign-off.
set corner_name $::env(LAYOUT_CORNER)
set corners [list [dict get {SS slow TT typical FF fast} $corner_name]]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_views
read_def [file join $build_dir final $design.def]

# parasitics ahead of the constraints, whose port budgets follow the extracted tree
read_corner_parasitics [file join $build_dir final ${design}_$corner_name.spef]
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
report_stage_timing final_$corner_name
