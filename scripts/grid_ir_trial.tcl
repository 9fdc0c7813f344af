# the top grid rebuilt on the placed database with settings overridden, fed at its bump points
source [file join flow kauai_feo setup.tcl]
open_stage 6_place
set block [ord::get_db_block]
foreach {name value} $::env(IR_OVERRIDES) { set $name $value }
puts "overrides: $::env(IR_OVERRIDES)"
pdngen -ripup
pdngen -reset
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset [expr {$m6_pitch / 2}] -starts_with POWER
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset [expr {$m8_pitch / 4}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master -halo [lrepeat 4 $lane_keepout]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen
foreach net {VDD VSS} { check_power_grid -net $net }

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
}
set sources {VDD {} VSS {}}
set half [expr {$bump_size / 2}]
for {set column 0} {($column + 0.5) * $bump_pitch + $half <= $die_width} {incr column} {
  for {set row 0} {($row + 0.5) * $bump_pitch + $half <= $die_height} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    foreach strap [lsort -real -unique [dict get $straps $net]] {
      if {abs($strap - $x) <= $half - $m9_width / 2} {
        foreach step {-3 -1 1 3} {
          dict lappend sources $net [list $strap [expr {$y + $step * $bump_size / 8}]]
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  set vsrc [open [file join $::env(IR_OUT) sources_$net.csv] w]
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  foreach point [dict get $sources $net] {
    puts $vsrc [format "%.3f,%.3f,%.3f,%.3f" {*}$point $m9_width $volts]
  }
  close $vsrc
}
puts "feed points: VDD [llength [dict get $sources VDD]] VSS [llength [dict get $sources VSS]]"

set macro_power [limits_macro_power [file join signoff feo_lane.limits.toml]]
set lane_power $lane_logic_power_mw
foreach {master count} {fakeram_256x64 2 fakeram7_128x64 1 fakeregfile_128x64 2 fakeregfile_64x64 2} {
  set lane_power [expr {$lane_power + $count * [dict get $macro_power $master]}]
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lane_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $lane_power}]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells [$inst getName]
  }
}
set cell_power [expr {1e-3 * $top_logic_power_mw / [llength $cells]}]
foreach name $cells { set_pdnsim_inst_power -inst $name -power $cell_power }
puts [format "IR run with %.1f mW a lane and %.1f mW of top logic" $lane_power $top_logic_power_mw]
set ::build_dir $::env(IR_OUT)
file mkdir [file join $::env(IR_OUT) reports]
foreach net {VDD VSS} {
  report_ir trial $net $supply_volts -vsrc [file join $::env(IR_OUT) sources_$net.csv]
}
