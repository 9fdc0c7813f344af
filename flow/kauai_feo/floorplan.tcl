source [file join [file dirname [info script]] setup.tcl]

open_netlist $::env(LAYOUT_NETLIST)
set block [ord::get_db_block]

# lanes by master, in the order of their index
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    regexp {(\d+)} [$inst getName] -> index
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
if {[llength $lanes] != 8} {
  error "found [llength $lanes] lanes, not 8"
}

# die: two rows of four lanes about the spine
set lane_master_db [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master_db getWidth]]
set lane_height [microns [$lane_master_db getHeight]]
set lane_pitch [snap_up [expr {$lane_width + $lane_channel}] $lane_grid]
lassign [master_site_size $site] site_width row_height
set width [snap_up [expr {3 * $lane_pitch + $lane_width}] $site_width]
set spine_bottom $lane_height
set spine_top [expr {$lane_height + $spine_height}]
set height [snap_up [expr {$spine_top + $lane_height}] $row_height]
puts [format "outline: lane %.3f x %.3f um, lane pitch %.3f, channel %.3f, spine %.3f" \
  $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}] $spine_height]
puts [format "outline: %.3f x %.3f um" $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# lanes 0 to 3 above the spine, 4 to 7 mirrored below it, pins facing the spine
foreach inst $lanes index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$column * $lane_pitch}]
  if {$index < 4} {
    set y $spine_top
    set orientation R0
  } else {
    set y 0.0
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "lanes: %-24s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# The top routes over the lanes on M7 alone. Their own layers are blocked but
# for a strip along the pin edge, which the lane keeps clear of its own
# signals on the horizontal layers.
set tech [[ord::get_db] getTech]
foreach inst $lanes {
  foreach layer $lane_layers {
    lassign [inst_box $inst] x0 y0 x1 y1
    set strip [expr {$layer in $lane_strip_layers ? $lane_pin_strip : 0.0}]
    if {$y0 >= $spine_top - 1e-6} {
      set y0 [expr {$y0 + $strip}]
    } else {
      set y1 [expr {$y1 - $strip}]
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# top cells in the spine only
create_blockage -region [list 0 0 $width $spine_bottom]
create_blockage -region [list 0 $spine_top $width $height]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $lane_keepout -halo_width_y $lane_keepout -row_min_width $row_min_width

# cluster ports on the west edge beside the spine, clock at the spine centre
set spine_low [expr {$spine_bottom + $lane_keepout}]
set spine_high [expr {$spine_top - $lane_keepout}]
set centre [snap_down [expr {($spine_bottom + $spine_top) / 2}] 0.048]
set north_groups {}
set south_groups {}
set side north
foreach group $port_groups {
  if {$group eq $clock_port} {
    set side south
    continue
  }
  set names [ports_matching $group]
  if {[llength $names] == 0} {
    error "port group $group matches no port"
  }
  lappend ${side}_groups $names
}
set placed {}
foreach side {north south} {
  set count 0
  foreach names [set ${side}_groups] {
    incr count [llength $names]
  }
  if {$side eq "north"} {
    set end [expr {$spine_high - 0.5}]
    set span [expr {$end - $centre - 0.5}]
  } else {
    set end [expr {$centre - 0.5}]
    set span [expr {$end - $spine_low - 0.5}]
  }
  foreach names [set ${side}_groups] {
    set share [expr {$span * [llength $names] / $count}]
    set region [format "left:%.3f-%.3f" [expr {$end - $share}] $end]
    set_io_pin_constraint -pin_names $names -region $region
    puts [format "pins: %3d from %s at %s" [llength $names] [lindex $names 0] $region]
    set end [expr {$end - $share}]
    lappend placed {*}$names
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ne $clock_port && [lsearch -exact $placed $name] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "port $name is in no port group"
  }
}
place_pin -pin_name $clock_port -layer [lindex $port_layers 0] -location [list 0 $centre] -force_to_die_boundary
# At a 48 um spine the south stretch holds 250 ports in 23 um, which is
# fewer slots than ports at every second M4 track, so every track is taken.
place_pins -hor_layers $port_layers -ver_layers M5 -min_distance 1 -min_distance_in_tracks

report_placement_figures 1_floorplan
save_stage 1_floorplan
