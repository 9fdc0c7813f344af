source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
open_stage 6_place
read_constraints $::env(LAYOUT_SDC)
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc trunk_stage {name input x y} {
  set buffer [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_nets $output
  return $output
}

# a run of repeaters from x0 to x1 on the centre line, none longer than the span
proc trunk_run {name input x0 x1} {
  set steps [expr {int(ceil(abs($x1 - $x0) / $::trunk_span - 1e-9))}]
  set net $input
  for {set step 1} {$step < $steps} {incr step} {
    set net [trunk_stage ${name}_$step $net [expr {$x0 + ($x1 - $x0) * $step / $steps}] $::trunk_y]
  }
  return [trunk_stage $name $net $x1 $::trunk_y]
}

# balanced halving of the columns: each node drives the midpoints of its halves
proc trunk_split {name input columns} {
  if {[llength $columns] == 1} {
    dict set ::column_nets [lindex $columns 0] $input
    return
  }
  set x [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
  set half [expr {[llength $columns] / 2}]
  set west [lrange $columns 0 [expr {$half - 1}]]
  set east [lrange $columns $half end]
  foreach side {west east} part [list $west $east] {
    set target [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    trunk_split ${name}_$side [trunk_run ${name}_$side $input $x $target] $part
  }
}

# a chain of trunk buffers ahead of one input pin, placed at its cell
proc pad_input {iterm count name} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set stage 1} {$stage <= $count} {incr stage} {
    set net [trunk_stage ${name}_$stage $net [microns $x] [microns $y]]
  }
  $iterm connect $net
}

# clock arrivals at the registers below a net, through the tree's buffers
proc register_arrivals {net} {
  set arrivals {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_property $pin instance]
    if {[string match BUF* [get_property $inst ref_name]]} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      lappend arrivals {*}[register_arrivals [get_nets -of_objects $output]]
    } else {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# core clock sinks: lane clock pins by column, the rest to be hung on taps
set clock_net [[$block findBTerm $clock_port] getNet]
set lane_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend lane_pins [format %.3f [microns $x]] $iterm
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}
set columns [lsort -real [dict keys $lane_pins]]

# fabric clock tree, while the core clock has no sinks
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# trunk from the port to the midpoint of the columns, then halved down to each column
set port_box [[$block findBTerm $clock_port] getBBox]
set trunk_x [expr {[microns [$port_box xMax]] + 1.0}]
set trunk_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set trunk_nets [list $clock_net]
set column_nets {}
set centre [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
set root [trunk_stage trunk_root $clock_net $trunk_x $trunk_y]
trunk_split trunk [trunk_run trunk $root $trunk_x $centre] $columns

# Each column drives its lane pins, a tap for the clock gates and a later tap
# for the plain registers. On one tap the gated registers came about 100 ps
# after the plain ones, since the tree builder does not count a gate's own
# tree when it balances the tap's.
set tap_nets {}
set gate_taps {}
set register_taps {}
foreach x $columns {
  set column [lsearch -exact $columns $x]
  set column_net [dict get $column_nets $x]
  set net $column_net
  for {set stage 1} {$stage <= $trunk_lane_stages} {incr stage} {
    set net [trunk_stage trunk_lane${column}_$stage $net $x $trunk_y]
  }
  foreach iterm [dict get $lane_pins $x] {
    $iterm connect $net
  }
  set net [trunk_stage trunk_gates$column $column_net $x $trunk_y]
  dict set gate_taps $x $net
  lappend tap_nets $net
  set net $column_net
  for {set stage 1} {$stage < $trunk_register_stages} {incr stage} {
    set net [trunk_stage trunk_registers${column}_$stage $net $x $trunk_y]
  }
  set net [trunk_stage trunk_registers$column $net $x $trunk_y]
  dict set register_taps $x $net
  lappend tap_nets $net
}

# the top's registers, latches and gates on the taps of the nearest column
foreach iterm $top_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set x [microns $x]
  set nearest [lindex $columns 0]
  foreach column $columns {
    if {abs($column - $x) < abs($nearest - $x)} {
      set nearest $column
    }
  }
  set gate 0
  foreach pattern $clock_gate_cells {
    if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      set gate 1
    }
  }
  if {$gate} {
    $iterm connect [dict get $gate_taps $nearest]
  } else {
    $iterm connect [dict get $register_taps $nearest]
  }
}
puts "clock: trunk of [llength $trunk_nets] nets to [llength $columns] columns, [llength $top_sinks] sinks on [llength $tap_nets] taps"

create_ndr -name $trunk_ndr -width $trunk_width -spacing $trunk_spacing
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    assign_ndr -ndr $trunk_ndr -net [$net getName]
  }
}

# Trees are built below the taps alone, and each gate's own net is listed
# with them: the tree builder buffers the trunk again without the list, and
# leaves a gated net bare if it is not named.
set tree_nets $tap_nets
set gates {}
foreach net [dict values $gate_taps] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend gates [$iterm getInst]
      lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [lmap net $tree_nets {$net getName}] {*}$clock_tree_options

# Each gate's tree is balanced on its own, which left the gates' registers
# 65 ps apart at SS. Gates whose registers come early take trunk buffers
# ahead of their clock pin, and the plain registers' taps follow the latest
# gate likewise. A buffer's delay is measured on the register chain.
estimate_parasitics -placement
set stage_delay [expr {[get_property [get_pins trunk_registers0_1/Y] arrival_max_rise] \
  - [get_property [get_pins trunk_registers0_1/A] arrival_max_rise]}]
set gate_means {}
foreach gate $gates {
  dict set gate_means $gate [mean [register_arrivals [get_nets [[[$gate findITerm GCLK] getNet] getName]]]]
}
set target [tcl::mathfunc::max {*}[dict values $gate_means]]
set padded 0
dict for {gate arrival} $gate_means {
  set count [expr {round(($target - $arrival) / $stage_delay)}]
  if {$count > 0} {
    pad_input [$gate findITerm CLK] $count trunk_pad[incr padded]
  }
}
foreach column [lsort -real [dict keys $register_taps]] {
  set tap [dict get $register_taps $column]
  set count [expr {round(($target - [mean [register_arrivals [get_nets [$tap getName]]]]) / $stage_delay)}]
  if {$count > 0} {
    set chain [$block findInst trunk_registers[lsearch -exact $columns $column]_1]
    pad_input [$chain findITerm A] $count trunk_pad[incr padded]
  }
}
puts [format "clock: %d of %d gates and taps padded, buffers of %.1f ps, target %.1f ps" \
  $padded [expr {[llength $gates] + [dict size $register_taps]}] $stage_delay $target]
set_dont_touch [get_cells trunk_*]

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
restore_top_port_buffers $port_buffer $clock_ports
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage_timing 7_cts
report_placement_figures 7_cts
save_stage 7_cts
