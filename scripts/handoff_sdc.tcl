# Writes one mode's constraints with the port budgets resolved against the
# final layout's clock arrival, so that the integrator needs neither our
# constraint files nor the helper that they source.
source [file join [file dirname [info script]] handoff_kit.tcl]

set level $::env(HANDOFF_LEVEL)
set corners {SS TT FF}

read_lef $tech_lef
foreach lef $kit_lefs {
  read_lef $lef
}
if {$level ne "feo_lane"} {
  read_lef [file join $::env(HANDOFF_LANE) feo_lane.lef]
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
  if {$level ne "feo_lane"} {
    read_liberty -corner $corner [file join $::env(HANDOFF_LANE) feo_lane_$corner.lib]
  }
}

read_def $::env(HANDOFF_DEF)
foreach corner $corners spef $::env(HANDOFF_SPEF) {
  read_spef -corner $corner $spef
}

# the budgets count from the mean clock arrival only once the tree is there
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT)
puts "handoff: $level [file tail $::env(HANDOFF_OUT)] from [file tail $::env(HANDOFF_DEF)] and $::env(HANDOFF_MODE_SDC)"
