source [file join [file dirname [info script]] setup.tcl]

switch $::env(LAYOUT_STEP) {
  swap {
    open_stage 1_floorplan
    set swapped [scan_swap_flops $scan_flop_map]
    puts "scan: $swapped flops take their scan twin"
    report_placement_figures 2_scan_swap
    save_stage 2_scan_swap
  }
  stitch {
    open_stage 4_global_place
    set block [ord::get_db_block]

    # top registers by clock, lanes by index
    set core_flops {}
    set fabric_flops {}
    foreach inst [scan_flops] {
      switch [scan_clock_port $inst] {
        core_clk {
          lappend core_flops $inst
        }
        fabric_clk {
          lappend fabric_flops $inst
        }
        default {
          error "scan flop [$inst getName] has no clock port behind it"
        }
      }
    }
    set lanes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $lane_master} {
        regexp {(\d+)} [$inst getName] -> index
        lappend lanes [list $index $inst]
      }
    }
    set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
    set lane_lengths [scan_block_chain_lengths [file join $lane_build scan_chains.txt]]

    # Core chain c runs through the top registers of its slice of the spine and
    # lane chain c mod 4 of the two lanes across the spine from each other.
    # One lockup latch stands wherever the chain meets the top's own flops: on
    # the upper lane's clock where the chain enters it, and on the lower lane's
    # clock where the chain leaves it. Between the two lanes a single latch on
    # the clock of the upper lane, which the chain leaves, holds the bit for
    # half a cycle; a second one there, on the lower lane's clock, only
    # borrowed time from the first.
    set ports {}
    for {set chain 0} {$chain <= $scan_fabric_chain} {incr chain} {
      lappend ports "$scan_out_port\[$chain\]"
    }
    set slices {}
    foreach slice [scan_order $core_flops $scan_core_chains] {
      lappend slices [lindex [scan_order $slice 1] 0]
    }
    set first_halves {}
    set second_halves {}
    foreach slice $slices {
      set half [expr {[llength $slice] / 2}]
      lappend first_halves [lrange $slice 0 [expr {$half - 1}]]
      lappend second_halves [lrange $slice $half end]
    }
    set second_halves [scan_end_near_ports $second_halves [lrange $ports 0 end-1] $scan_first_stages]
    set fabric [scan_end_near_ports [list [lindex [scan_order $fabric_flops 1] 0]] [lindex $ports end] $scan_first_stages]

    set latch_master [[ord::get_db] findMaster $scan_lockup_latch]
    set chains {}
    set enable_loads {}
    set lengths {}
    for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
      set lane_chain [expr {$chain % $scan_lane_chains}]
      set column [expr {$chain / $scan_lane_chains}]
      set elements {}
      foreach inst [lindex $first_halves $chain] {
        lappend elements [list $inst SI QN]
      }
      set length [llength [lindex $first_halves $chain]]
      foreach lane [list [lindex $lanes $column] [lindex $lanes [expr {$column + 4}]]] side {upper lower} {
        set scan_in "scan_in\[$lane_chain\]"
        set scan_out "scan_out\[$lane_chain\]"
        set latched [expr {$side eq "upper" ? [list $scan_in $scan_out] : [list $scan_out]}]
        if {$side eq "lower"} {
          lappend elements [list $lane $scan_in $scan_out]
        }
        foreach pin $latched {
          set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_[llength $elements]]
          [$latch findITerm CLK] connect [[$lane findITerm core_clk] getNet]
          lassign [[$lane findITerm $pin] getAvgXY] found x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          if {$pin eq $scan_in} {
            lappend elements [list $latch D Q] [list $lane $scan_in $scan_out]
          } else {
            lappend elements [list $latch D Q]
          }
        }
        incr length [dict get $lane_lengths $scan_in]
      }
      foreach inst [lindex $second_halves $chain] {
        lappend elements [list $inst SI QN]
      }
      incr length [llength [lindex $second_halves $chain]]
      lappend lengths $length
      lappend chains [list "$scan_in_port\[$chain\]" [lindex $ports $chain] $elements]
    }
    set fabric_elements [lmap inst [lindex $fabric 0] {list $inst SI QN}]
    lappend chains [list "$scan_in_port\[$scan_fabric_chain\]" [lindex $ports end] $fabric_elements]

    foreach chain $chains {
      lassign $chain scan_in scan_out elements
      set last [scan_connect_chain $elements [[$block findBTerm $scan_in] getNet]]
      scan_drive_port $scan_out $last $scan_out_buffer
      foreach element $elements {
        set se [[lindex $element 0] findITerm SE]
        if {$se ne "NULL" && [lindex $element 1] eq "SI"} {
          lappend enable_loads $se
        }
      }
    }
    set gates [scan_clock_gate_enables]
    set levels [scan_enable_tree $scan_enable_port [concat $enable_loads $gates] $scan_enable_buffer $scan_enable_fanout]

    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "scan: $scan_core_chains core chains of $shortest to $longest flops, fabric chain of [llength $fabric_elements]"
    puts "scan: enable tree of $levels levels, [llength $gates] clock gates on it"
    if {$longest > 1.1 * $shortest} {
      error "scan chains out of balance: $lengths"
    }
    global_connect
    scan_write_chains [file join $build_dir scan_chains.txt] $chains
    save_stage 5_scan_stitch
  }
}
