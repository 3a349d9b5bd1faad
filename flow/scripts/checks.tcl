# A failed check stops the session with an error, so the stage exits non-zero
# and keeps no stamp.
proc flow_fail {stage lines} {
  foreach line $lines {
    puts "FLOW FAIL $stage: $line"
  }
  error "$stage failed with [llength $lines] findings"
}

# SDC READ CLEAN
# Read the project SDC itself, not a rewritten copy, because write_sdc drops
# every constraint whose objects matched nothing.
proc flow_read_sdc {path} {
  if {![file readable $path]} {
    flow_fail constraints [list "cannot read $path"]
  }
  utl::teeStringBegin
  set status [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  set findings {}
  if {$status} {
    lappend findings "read_sdc stopped: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      lappend findings [string trim $line]
    }
  }
  if {[llength $findings]} {
    flow_fail constraints $findings
  }
  puts "FLOW PASS constraints: $path read without a warning"
}

# EVERY ENDPOINT CONSTRAINED
proc flow_check_setup {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set findings {}
  foreach line [split $log "\n"] {
    if {[string trim $line] ne ""} {
      lappend findings [string trim $line]
    }
  }
  if {[llength $findings]} {
    flow_fail check_setup [lrange $findings 0 40]
  }
  puts "FLOW PASS check_setup: clean"
}

# MACROS LEGAL
proc flow_check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid <= 0} {
    set grid 1
  }
  set findings {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend findings "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $allowed_orients} {
      lappend findings "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend findings "$name lies outside the die"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
      lappend findings "$name is off the manufacturing grid at $origin"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend findings "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $findings]} {
    flow_fail macros $findings
  }
  puts "FLOW PASS macros: [llength $macros] placed, fixed, inside the die, no overlap"
}

# SUPPLIES CONNECTED
proc flow_check_supplies {nets {grid_options {}}} {
  set block [ord::get_db_block]
  set findings {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] has no net"
      } elseif {[$net getName] ni $nets} {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $findings]} {
    flow_fail supplies [lrange $findings 0 40]
  }
  foreach net $nets {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net {*}$grid_options} message]
    set log [utl::teeStringEnd]
    if {$status || [regexp {WARNING|ERROR} $log]} {
      flow_fail supplies [concat [list "check_power_grid -net $net: $message"] [split $log "\n"]]
    }
  }
  puts "FLOW PASS supplies: every supply pin on [join $nets {, }], grid connected"
}
