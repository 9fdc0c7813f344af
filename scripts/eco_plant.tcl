source [file join flow $::env(LAYOUT_LEVEL) setup.tcl]

# A routed layout made to miss setup at SS: the cells of its slowest path
# into a register go from the fastest Vt to the regular one, whose cells have
# the same pins, so the wires stay as they are. Paths to output ports are
# left out, since the router's timer reads them worse than sign-off.
set corners {slow}
set ::clock_tree_built 1
open_stage 9_route
read_corner_parasitics [file join $build_dir 9_route.spef]
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
puts [format "plant: slow setup WNS %.1f before" [worst_slack -max]]

set paths [find_timing_paths -path_delay max -group_path_count 1 -to [all_registers -data_pins]]
# the buffers behind input ports are left alone, as the ECO stage keeps them
set port_buffers [port_buffer_cells]
set swapped {}
foreach point [concat {*}[lmap path $paths {get_property $path points}]] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || $inst in $port_buffers} {
    continue
  }
  set slower [[ord::get_db] findMaster [string range $name 0 end-2]R]
  if {$slower eq "NULL" || [string match *DFF* $name] || [string match SDF* $name] || [$inst getMaster] eq $slower} {
    continue
  }
  $inst swapMaster $slower
  lappend swapped "[$inst getName] $name [$slower getName]"
}
foreach line $swapped {
  puts "plant: $line"
}
puts [format "plant: slow setup WNS %.1f after %d cells went to the regular Vt" [worst_slack -max] [llength $swapped]]
if {[llength $swapped] == 0 || [worst_slack -max] >= 0} {
  error "plant: no setup miss could be planted"
}
save_stage 9_route
