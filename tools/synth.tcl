lassign $argv top folder sdc
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set threads 8
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
file mkdir $folder

# slow corner, LVT and SLVT
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}

# macros, typical view only
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}

# At the top the lane is a hardened block. Until its layout has written a slow view it stays a black box
# with guessed port times.
set blackboxes {}
if {$top eq "kauai_feo"} {
  set lane_view build/feo_lane/views/feo_lane_SS.lib
  if {[file exists $lane_view]} {
    lappend libraries [file normalize $lane_view]
  }
  lappend blackboxes feo_lane
}
read_liberty {*}$libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# cells the layout can't use
# Every flop must have a scan twin for the swap after the floorplan, so DFFHQx4 and DFFLQx4 (Q only) and the
# latches are barred. DFFASRHQNx1 stays: only the reset synchronizers use it, and they are not on a chain.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L

set rtl_options [list -top $top]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# registers as written
# Registers keep their names and polarity so that sign-off can pair them with the RTL. Synthesis would
# otherwise join registers that are equal or constant from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates get SE tied low. The scan step must join every gate's SE to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -auto
# The read slots and counts of the lane's port-facing output queues load on out_ready, a port that arrives
# late in the cycle. A gate's enable would have to arrive ahead of its early clock, so these keep their
# multiplexers. So do the registers that take lane inputs directly: behind a gate their clock comes late, and
# the hold buffers that the zero minimum port delay then needs break setup within the port budget.
set_clock_gating -except {*.g_head.read_slot* *.g_head.occupied* *.g_ring.g_entry* u_ingress.beat_data* table_data* u_gather.response_data*}

set_thread_count $threads

read_sdc -read_dir /opt/signoff $sdc
# The port budgets count from a register at the tree's mean arrival, so the tree delays ports no more than
# registers. A zero latency keeps synthesis from counting the tree against outputs and for inputs.
set_clock_latency 0 [all_clocks]
synthesize -effort high -stages $folder/stages

# netlist and reports
write_netlist $folder/$top.v
write_register_record $folder/registers.tsv
report_results > $folder/results.txt
report_cell_usage > $folder/cell_usage.txt
report_estimate -path_count 4 > $folder/estimate.txt
report_checks -path_count 20 -format end > $folder/endpoints.txt
report_checks -path_count 5 > $folder/paths.txt
report_check_types > $folder/design_rules.txt

# cell counts
set total 0
set flops 0
set gates 0
set buffers 0
set inverters 0
set ties 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[get_property $cell is_macro] || $master eq "feo_lane"} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr total
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  } elseif {[string match TIE* $master]} {
    incr ties
  }
}
set counts [open $folder/counts.txt w]
puts $counts "cells $total"
puts $counts "logic_cells [expr {$total - $buffers - $ties}]"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "buffers $buffers"
puts $counts "inverters $inverters"
puts $counts "ties $ties"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_pct %.1f" [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
puts $counts [format "cell_area_um2 %.1f" $cell_area]
puts $counts "macros $macros"
puts $counts [format "macro_area_um2 %.1f" $macro_area]
# Slack here is by ideal clocks and unbuffered wide nets. The run's estimate of the layout is in synth.log.
puts $counts [format "unrepaired_worst_slack_ps %.1f" [worst_slack -max]]
puts $counts [format "unrepaired_total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $counts

# inputs for the equivalence check
set listing [open $folder/sources.txt w]
puts $listing [join $sources \n]
close $listing
set listing [open $folder/libraries.txt w]
puts $listing [join $libraries \n]
close $listing
set listing [open $folder/blackboxes.txt w]
puts $listing [join $blackboxes \n]
close $listing
