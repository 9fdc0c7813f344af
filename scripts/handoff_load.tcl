# A view that cannot be tried because an earlier one failed counts as failed.
source [file join [file dirname [info script]] handoff_kit.tcl]

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set parts {abstract liberty netlist parasitics constraints}
if {[info exists ::env(HANDOFF_PARTS)]} {
  set parts $::env(HANDOFF_PARTS)
}
set corners {SS TT FF}
set modes {func shift}
set loaded 0
set failed 0

proc result {ok view file text} {
  if {$ok} {
    incr ::loaded
    puts "PASS load: $view [file tail $file]: $text"
  } else {
    incr ::failed
    puts "FAIL load: $view [file tail $file]: $text"
  }
  return $ok
}

# Runs body in the caller's scope, and returns its value or the error message.
proc attempt {view file body} {
  if {![file readable $file]} {
    result 0 $view $file "missing"
    return 0
  }
  if {[catch {uplevel 1 $body} text] == 1} {
    result 0 $view $file "error [lindex [split $text \n] 0]"
    return 0
  }
  return [result 1 $view $file $text]
}

# kit views
read_lef $tech_lef
foreach lef $kit_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# the lane's views come with the cluster
if {$level ne "feo_lane"} {
  set lane $::env(HANDOFF_LANE)
  attempt "lane abstract" [file join $lane feo_lane.lef] {
    read_lef [file join $lane feo_lane.lef]
    if {[[ord::get_db] findMaster feo_lane] eq "NULL"} {
      error "no macro feo_lane"
    }
    return "macro feo_lane"
  }
  foreach corner $corners {
    set file [file join $lane feo_lane_$corner.lib]
    attempt "lane liberty $corner" $file {
      read_liberty -corner $corner $file
      if {[llength [get_lib_cells -quiet feo_lane_$corner/feo_lane]] != 1} {
        error "no cell feo_lane in library feo_lane_$corner"
      }
      return "cell feo_lane"
    }
  }
}

# abstract with the kit's technology
set abstract_ok 0
if {"abstract" in $parts} {
  set file [file join $folder $level.lef]
  set abstract_ok [attempt abstract $file {
    read_lef $file
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      error "no macro $level"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set pins [llength [$master getMTerms]]
    format "macro %s, %.3f x %.3f um, %d pins" $level \
      [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] $pins
  }]
}

# each corner's timing view on its own
set liberty_ok 1
if {"liberty" in $parts} {
  foreach corner $corners {
    set file [file join $folder ${level}_$corner.lib]
    set ok [attempt "liberty $corner" $file {
      read_liberty -corner $corner $file
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {[llength $cell] != 1} {
        error "no cell $level in library ${level}_$corner"
      }
      format "cell %s, %d pins" $level [llength [get_lib_pins -of_objects $cell]]
    }]
    set liberty_ok [expr {$liberty_ok && $ok}]
  }
}

# the netlist linked against the kit and the lane's views
set netlist_ok 0
if {"netlist" in $parts} {
  set file [file join $folder $level.v]
  set netlist_ok [attempt netlist $file {
    read_verilog $file
    link_design $level
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
      error "$level did not link"
    }
    format "%d instances, %d ports" [llength [$block getInsts]] [llength [$block getBTerms]]
  }]
}

# parasitics, one file a corner
if {"parasitics" in $parts} {
  foreach corner $corners {
    set file [file join $folder ${level}_$corner.spef]
    if {!$netlist_ok} {
      result 0 "parasitics $corner" $file "not tried, the netlist did not load"
      continue
    }
    attempt "parasitics $corner" $file {
      read_spef -corner $corner $file
      # Drivers of nets that reach nothing (unused adder outputs) carry no parasitics, and are not counted.
      with_output_to_variable report {report_parasitic_annotation -report_unannotated}
      if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
        error "annotation report not understood"
      }
      set missing 0
      foreach line [lrange [split $report \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
          continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0)} {
          incr missing
        }
      }
      if {$missing > 0} {
        error "$missing of $listed unannotated drivers have loads"
      }
      format "every loaded driver annotated (%d unloaded without)" $listed
    }
  }
}

# each mode's constraints on the linked netlist
if {"constraints" in $parts} {
  foreach mode $modes {
    set file [file join $folder ${level}_$mode.sdc]
    if {!$netlist_ok} {
      result 0 "constraints $mode" $file "not tried, the netlist did not load"
      continue
    }
    attempt "constraints $mode" $file {
      read_sdc $file
      set clocks [lmap clock [all_clocks] {get_name $clock}]
      if {[llength $clocks] == 0} {
        error "no clock defined"
      }
      return "clocks [join [lsort $clocks] {, }]"
    }
  }
}

puts "handoff load $level: $loaded views loaded, $failed failed"
exit [expr {$failed > 0}]
