set build_dir $::env(LAYOUT_BUILD)

# options that a particular router adds to the standard commands, and the
# repair on extracted wires that it may add to the route and ECO stages
set clock_tree_options {}
set hold_repair_options {}
proc repair_routed {setup_margin hold_margin} {
  puts "9_route: the router adds no repair on extracted wires"
}
proc repair_extracted {setup_margin hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
file mkdir [file join $build_dir reports]

proc stage_file {stage extension} {
  return [file join $::build_dir $stage.$extension]
}

proc report_file {name} {
  return [file join $::build_dir reports $name]
}

# the slow corner alone, or each corner that the stage names in ::corners
proc read_views {} {
  if {![info exists ::corners]} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_netlist {netlist} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_views
  read_verilog $netlist
  link_design $::design
  set_dont_use [get_lib_cells $::dont_use_cells]
  set_rc
}

proc open_stage {stage} {
  read_views
  read_db [stage_file $stage odb]
  set_dont_use [get_lib_cells $::dont_use_cells]
  set_rc
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc read_constraints {sdc} {
  read_sdc $sdc
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc site_size {} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  return [list [microns [$site getWidth]] [microns [$site getHeight]]]
}

proc master_site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "site $name not found"
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the side of a placed macro that holds its signal pins
proc macro_pin_side {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set x [microns $x]
    set y [microns $y]
    set distances [list W [expr {$x - $x0}] E [expr {$x1 - $x}] S [expr {$y - $y0}] N [expr {$y1 - $y}]]
    set side W
    set best 1e9
    foreach {name distance} $distances {
      if {$distance < $best} {
        set best $distance
        set side $name
      }
    }
    dict incr sides $side
  }
  set side ""
  set count 0
  dict for {name seen} $sides {
    if {$seen > $count} {
      set side $name
      set count $seen
    }
  }
  return $side
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc block_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  return [lsort -unique $masters]
}

proc cell_area_report {} {
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  return [list $cells $cell_area $macro_area]
}

proc report_placement_figures {stage} {
  lassign [cell_area_report] cells cell_area macro_area
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set tap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set report [open [report_file $stage.area.rpt] w]
  puts $report [format "cells %d" $cells]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "tap_area_um2 %.1f" $tap_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "core_area_um2 %.1f" $core_area]
  puts $report [format "utilization_pct %.1f" $utilization]
  close $report
  puts [format "%s: %d cells, %.1f um2 of cells, %.1f of taps, %.1f of macros in %.1f um2 of core: %.1f%%" \
    $stage $cells $cell_area $tap_area $macro_area $core_area $utilization]
}

proc report_setup_timing {stage} {
  set report [report_file $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set summary [open [report_file $stage.slack.rpt] w]
  puts $summary [format "wns %.1f" $wns]
  puts $summary [format "tns %.1f" $tns]
  close $summary
  puts [format "%s: setup WNS %.1f, TNS %.1f (slow corner, ideal clocks)" $stage $wns $tns]
}

# static IR drop of one net against the supply, with the given source options
proc report_ir {stage net supply args} {
  set reference [expr {$net eq "VSS" ? 0.0 : $supply}]
  set_pdnsim_net_voltage -net $net -voltage $reference
  set voltage_file [report_file $stage.ir_$net.csv]
  analyze_power_grid -net $net -voltage_file $voltage_file {*}$args
  set worst 0.0
  set worst_place ""
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {abs($reference - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place "$inst at $x $y"
    }
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply}]
  set summary [format "%s: static IR drop on %s %.2f mV, %.3f%% of %.2f V, worst at %s" \
    $stage $net [expr {1000.0 * $worst}] $percent $supply $worst_place]
  puts $summary
  set channel [open [report_file $stage.ir_$net.rpt] w]
  puts $channel $summary
  close $channel
  return $percent
}

# macro powers of a limits file, table power.macro_mw
proc limits_macro_power {file} {
  set powers {}
  set in_table 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> table]} {
      set in_table [expr {$table eq "power.macro_mw"}]
    } elseif {$in_table && [regexp {^\s*(\w+)\s*=\s*([-+.0-9eE]+)} $line -> name value]} {
      dict set powers $name $value
    }
  }
  close $channel
  return $powers
}

# an abstract written before the block is routed says so in its first line
proc write_estimated_abstract {file source} {
  write_abstract_lef $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel "# estimate: abstract of the $::design layout, $source"
  puts -nonewline $channel $text
  close $channel
}

# setup and hold at every loaded corner, by propagated clocks
proc report_stage_timing {stage} {
  set report [report_file $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  with_output_to_variable skew {report_clock_skew}
  with_output_to_variable latency {report_clock_latency}
  set channel [open $report a]
  puts $channel $skew
  puts $channel $latency
  close $channel
  set summary [open [report_file $stage.slack.rpt] w]
  foreach corner $::corners {
    foreach side {max min} name {setup hold} {
      set wns [worst_slack -$side -corner $corner]
      set tns [total_negative_slack -$side -corner $corner]
      puts $summary [format "%s %s wns %.1f tns %.1f" $corner $name $wns $tns]
      puts [format "%s: %s %s WNS %.1f, TNS %.1f" $stage $corner $name $wns $tns]
    }
  }
  close $summary
}

# the buffers that input ports drive, and those that drive output ports
proc port_buffer_cells {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# the output ports whose driver is neither a register nor a buffer
proc outputs_on_logic {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![regexp {^(S?DFF|SDF|DHL|DLL|ICG)} $master]} {
          lappend found $bterm
        }
      }
    }
  }
  return $found
}

# Outputs that logic drives (the queues' slot multiplexers) get a buffer, as
# inputs do. Outputs straight from a register need none.
proc buffer_logic_outputs {master} {
  set count 0
  foreach bterm [outputs_on_logic] {
    set name port_[string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $master \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  puts "ports: $count outputs on logic take a buffer"
}

# Setup repair takes out a buffer behind an input port where that pays. Each
# input, the clock aside, that then meets logic gets a buffer again.
proc restore_port_buffers {master clock_port} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq $clock_port} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set name port_[string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $master \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  puts "ports: $count inputs take a buffer again"
  buffer_logic_outputs $master
}

# nets at the end of the clock tree that reach registers, with no clock gate above them
proc clock_leaf_nets {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
          set registers 1
        }
      }
      if {$registers && $net ne $root} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

# the leaf net whose driver stands nearest a point
proc nearest_clock_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the final database, its DEF and the netlist, as sign-off and the top read them
proc write_final {} {
  set folder [file join $::build_dir final]
  file mkdir $folder
  write_db [file join $folder $::design.odb]
  write_def [file join $folder $::design.def]
  write_verilog [file join $folder $::design.v]
}

# Routing obstructions on the given layers along the south (pin) edge of the
# block, and their removal once it is routed.
proc add_pin_edge_strip {layers strip} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] \
      [expr {[$die yMin] + [dbu $strip]}]
  }
  puts "routing: lane signals keep [format %.2f $strip] um from the pin edge on $layers"
}

proc remove_pin_edge_strip {layers strip} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $layers && [$box yMin] == [$die yMin]
        && [$box yMax] == [$die yMin] + [dbu $strip] && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $layers]} {
    error "pin edge strip: removed $removed obstructions, expected [llength $layers]"
  }
}

# the parasitics of one extraction for every corner of the session
proc read_corner_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Time borrowed at the scan lockup latches leaves their setup slack a rounding
# error below zero, so a miss must fall 0.01 ps short of the margin.
proc timing_misses {setup_margin hold_margin} {
  set misses {}
  foreach corner $::corners {
    foreach side {max min} name {setup hold} margin [list $setup_margin $hold_margin] {
      set slack [worst_slack -$side -corner $corner]
      if {$slack < $margin - 0.01} {
        lappend misses [format "%s %s %.1f" $corner $name $slack]
      }
    }
  }
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set broken [regexp -all {\(VIOLATED\)} $limits]
  if {$broken > 0} {
    lappend misses "$broken limits"
  }
  return $misses
}

# masters, places and nets of the cells, fill and taps aside
proc layout_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# cells added, removed, resized and moved since a snapshot, and the nets that they touch
proc layout_changes {snapshot} {
  lassign $snapshot cells_before nets_before
  lassign [layout_snapshot] cells_after nets_after
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set touched {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict lappend changes added "$name [lindex $state 0]"
      dict set touched $name 1
      continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [lindex $state 0]} {
      dict lappend changes resized "$name $master [lindex $state 0]"
      dict set touched $name 1
    } elseif {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
      dict lappend changes moved "$name [lindex $state 0]"
      dict set touched $name 1
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict lappend changes removed "$name [lindex $state 0]"
    }
  }
  set nets {}
  dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
      foreach pin $pins {
        if {[dict exists $touched [lindex [split $pin /] 0]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend nets $name
    }
  }
  dict set changes nets [lsort $nets]
  return $changes
}

proc write_eco_report {stage changes} {
  set report [open [report_file $stage.changes.rpt] w]
  foreach kind {added removed resized moved nets} title {
    "cells added" "cells removed" "cells resized" "cells moved" "nets rerouted"
  } {
    puts $report [format "%s %d" [string map {" " _} $title] [llength [dict get $changes $kind]]]
  }
  foreach kind {added removed resized moved nets} {
    foreach item [dict get $changes $kind] {
      puts $report "$kind $item"
    }
  }
  close $report
  puts [format "%s: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted" $stage \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes nets]]]
}

# Cells that the repair kept stay where they are while the new and resized
# ones are legalized around them.
proc legalize_changes {snapshot} {
  set cells_before [lindex $snapshot 0]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# wires of the nets that the ECO touched are taken up and routed again
proc destroy_wires {nets} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
