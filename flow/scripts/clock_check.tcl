set input_db $::env(CLOCK_CHECK_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$design/backend.tcl
set block [ord::get_db_block]
set mode $::env(SIGNOFF_MODE)
set corner [lindex $corners 0]
set tag "[file rootname $input_db]_${mode}_$corner"
set findings {}

# LIMITS
# A test case can replace them with a file of its own.
set slew_limit $clock_slew_limit
set share_limit $clock_trunk_share
if {[info exists ::env(CLOCK_CHECK_LIMITS)]} {
  source $::env(CLOCK_CHECK_LIMITS)
}

# OpenSTA passes no edge through an ICG whose SE is held at 1, which would
# leave the gated trees untimed in shift mode. scan_en is freed there, and
# the mode keeps its own clock period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
# A routed database is timed from its SPEF, read for the session's corner,
# and a globally routed one from its global routes.
if {[info exists ::env(CLOCK_CHECK_SPEF)]} {
  set spef [string map [list CORNER $corner] $::env(CLOCK_CHECK_SPEF)]
  if {![file readable $spef]} {
    flow_fail clock_check [list "cannot read $spef"]
  }
  read_spef -corner $corner $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  # The global route comes back from the database's guides, which odb loads
  # only when every signal net has them.
  if {![grt::have_routes]} {
    set unguided {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
      }
    }
    flow_fail clock_check [list "no global route loaded from $input_db, [llength $unguided] signal nets without guides ([lrange $unguided 0 4])"]
  }
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
}

# CLOCK TREE WALK
# From each clock port through buffers, inverters and clock gates down to
# the clock pins of flops and SRAMs. Every input and output pin on the way
# is kept, with the nets above the leaf level.
proc tree_cell_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set name [$master getName]
  if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set tree_pins {}
set sink_pins {}
set pre_leaf_nets {}
set leaf_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    lappend tree_pins [get_full_name $source]
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set drives_sink 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend tree_pins $pin_name
        set output [tree_cell_output $inst]
        if {$output eq ""} {
          lappend sink_pins $pin_name
          set drives_sink 1
          continue
        }
        lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
      if {$drives_sink} {
        lappend leaf_nets $net
      } else {
        lappend pre_leaf_nets $net
      }
    }
  }
}
if {[llength $sink_pins] == 0} {
  flow_fail clock_check [list "no clock pin reached from [llength [all_clocks]] clocks"]
}

# SLEW AT EVERY TREE PIN
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin_name $tree_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports $pin_name]
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    flow_fail clock_check [list "no slew at $pin_name"]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin_name
  }
  if {$slew > $slew_limit} {
    incr over
    if {$over <= 20} {
      lappend findings [format "slew %.1f ps at %s, limit %s ps" $slew $pin_name $slew_limit]
    }
  }
}
if {$over > 20} {
  lappend findings "[expr {$over - 20}] more pins over the slew limit"
}

# ARRIVALS AT THE CLOCK PINS
set flop_min 1e30
set flop_max -1e30
set earliest ""
set latest ""
set sram_min 1e30
set sram_max -1e30
foreach pin_name $sink_pins {
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    flow_fail clock_check [list "no clock arrival at $pin_name"]
  }
  if {[[[$block findInst [file dirname $pin_name]] getMaster] isBlock]} {
    set sram_min [expr {min($sram_min, $early)}]
    set sram_max [expr {max($sram_max, $late)}]
  } else {
    if {$early < $flop_min} {
      set flop_min $early
      set earliest $pin_name
    }
    if {$late > $flop_max} {
      set flop_max $late
      set latest $pin_name
    }
  }
}

# TRUNK SHARE
# Wire length by layer on the nets from the root to the last level above the
# leaves, from the detailed routes or else from the global route.
proc wire_lengths {net lengths_name} {
  upvar $lengths_name lengths
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
}

set routed 0
foreach net $pre_leaf_nets {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set guided 0
foreach net $pre_leaf_nets {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$routed == [llength $pre_leaf_nets]} {
  set measured "detailed routes"
} elseif {$routed == 0 && $guided == [llength $pre_leaf_nets]} {
  set measured "global route"
} else {
  flow_fail clock_check [list "of [llength $pre_leaf_nets] nets above the leaves, $routed are routed and $guided have a global route"]
}

# A guide box spans whole gcells, so a box of one gcell is a via stack and
# counts no wire.
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set lengths [dict create]
foreach net $pre_leaf_nets {
  if {$measured eq "detailed routes"} {
    wire_lengths $net lengths
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) - $gcell}]
  }
}
set total 0
set trunk 0
lassign [split $clock_trunk_layers -] trunk_low trunk_high
set tech [ord::get_db_tech]
set low_level [[$tech findLayer $trunk_low] getRoutingLevel]
set high_level [[$tech findLayer $trunk_high] getRoutingLevel]
dict for {layer length} $lengths {
  incr total $length
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level >= $low_level && $level <= $high_level} {
    incr trunk $length
  }
}
if {$total == 0} {
  flow_fail clock_check [list "no wire measured on [llength $pre_leaf_nets] nets above the leaves"]
}
# The decoded length is held against the sum of the wire's own segment
# shapes. dbWire getLength would be the natural total, but this OpenROAD
# build hands its uint64_t result to Tcl as an unconverted pointer string.
if {$measured eq "detailed routes"} {
  set wire_total 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $pre_leaf_nets {
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          incr wire_total [$shape getLength]
        }
      }
    }
  }
  if {abs($wire_total - $total) > 0.01 * $wire_total} {
    flow_fail clock_check [list "decoded $total of $wire_total dbu of clock wire"]
  }
}
set share [expr {100.0 * $trunk / $total}]
if {$share < $share_limit} {
  lappend findings [format "%.1f%% of the wire above the leaves on %s, at least %s%% wanted" $share $clock_trunk_layers $share_limit]
}

# REPORT
set report [open $reports/clock_check_$tag.txt w]
set lines [list \
  "database" $input_db \
  "mode, corner" "$mode, $corner" \
  "parasitics" $parasitics \
  "tree pins" [llength $tree_pins] \
  "clock pins" [llength $sink_pins] \
  "worst slew ps" [format "%.1f at %s" $worst_slew $worst_pin] \
  "slew limit ps" $slew_limit \
  "flop arrival ps, min max" [format "%.1f %.1f" $flop_min $flop_max] \
  "flop arrival spread ps" [format "%.1f" [expr {$flop_max - $flop_min}]] \
  "earliest flop" $earliest \
  "latest flop" $latest \
  "macro arrival ps, min max" [expr {$sram_max < 0 ? "none reached" : [format "%.1f %.1f" $sram_min $sram_max]}] \
  "nets above the leaves" [llength $pre_leaf_nets] \
  "leaf nets" [llength $leaf_nets] \
  "trunk wire measured on" $measured \
  "trunk share %" [format "%.1f of %.1f um" $share [ord::dbu_to_microns $total]]]
dict for {layer length} $lengths {
  lappend lines "  wire on $layer um" [format %.1f [ord::dbu_to_microns $length]]
}
foreach {label value} $lines {
  puts $report [format "%-30s %s" $label $value]
  puts [format "FLOW INFO clock_check: %-30s %s" $label $value]
}
# The table is closed before the skew reports are appended, because its
# buffered lines would otherwise be written over them.
close $report
report_clock_skew -setup >> $reports/clock_check_$tag.txt
report_clock_skew -hold >> $reports/clock_check_$tag.txt

if {[llength $findings]} {
  flow_fail "clock_check $tag" $findings
}
puts "FLOW PASS clock_check $tag: slew within $slew_limit ps at [llength $tree_pins] pins, [format %.1f $share]% of trunk wire on $clock_trunk_layers"
