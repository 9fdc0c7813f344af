source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
open_stage 6_place
read_constraints $::env(LAYOUT_SDC)
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# The SRAM clock pins are taken off the clock net while the tree is built, and
# hung on the register tree after it. Left on, they get a tree of their own
# that reaches them long before the registers, which costs hold buffers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# net above the nearest leaf buffer, so that it is clocked with the registers.
# A leaf net alone cannot drive the 25 fF of an SRAM clock pin.
set leaves [clock_leaf_nets $clock_port]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach inst [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]] {
  set iterms {}
  foreach iterm $macro_clocks {
    if {[$iterm getInst] eq $inst} {
      lappend iterms $iterm
    }
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set leaf [nearest_clock_leaf $leaves $x $y]
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set name clock_[string map {. _ / _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock: [$inst getName] from [$parent getName] through $name"
}

set_dont_use [get_lib_cells $repair_barred_cells]

# Port budgets now count from the mean arrival at the registers. The
# reference register is chosen when the constraints are read, so they are
# read once the wires are estimated: without wires another register lies
# nearest the mean, and every port budget moves with it.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $::env(LAYOUT_SDC)

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
restore_port_buffers $port_buffer $clock_port
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage_timing 7_cts
report_placement_figures 7_cts
save_stage 7_cts
