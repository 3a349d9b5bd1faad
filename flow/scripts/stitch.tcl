# SCAN CHAINS
# The flops of each clock are ordered along a serpentine over horizontal
# bands of the placed die and cut into that clock's chains, the lowest chain
# at the bottom. Each SI leaves the D net that held it since the swap. SDFH
# has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]

# Follows a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    flow_fail stitch [list "no port $name"]
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

set band [ord::microns_to_dbu $scan_band_height]
set domains [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  set location [$inst getLocation]
  set row [expr {[lindex $location 1] / $band}]
  set x [expr {$row % 2 ? -[lindex $location 0] : [lindex $location 0]}]
  dict lappend domains $port [list $row $x $inst]
}
if {[llength $unclocked]} {
  flow_fail stitch [concat [list "flops whose clock comes from no port:"] [lrange $unclocked 0 20]]
}

set chains_of [dict create]
foreach {bit port} $scan_chains {
  dict lappend chains_of $port $bit
}
dict for {port flops} $domains {
  if {![dict exists $chains_of $port]} {
    flow_fail stitch [list "[llength $flops] flops on $port, which has no chain"]
  }
}

dict for {port bits} $chains_of {
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $port]]]
  set length [expr {([llength $flops] + [llength $bits] - 1) / [llength $bits]}]
  set index 0
  foreach bit $bits {
    set members [lmap member [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] {lindex $member 2}]
    incr index
    if {![llength $members]} {
      flow_fail stitch [list "chain $bit on $port has no flop"]
    }
    if {[info exists scan_tail_excluded] && [llength $members] > 1 &&
        [string match $scan_tail_excluded [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set shift_net [port_net $block "scan_in\[$bit\]"]
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $shift_net
      set shift_net [[$flop findITerm QN] getNet]
      if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $shift_net
      }
    }

    # The RTL ties every scan output low, sometimes through a port buffer.
    # The tie cell and any buffer between it and the port go, and the port
    # takes the last stage.
    set port_term [$block findBTerm "scan_out\[$bit\]"]
    set tie_net [$port_term getNet]
    $port_term disconnect
    while {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
      set drivers [$tie_net getITerms]
      if {[llength $drivers] != 1} {
        break
      }
      set driver [[lindex $drivers 0] getInst]
      set master [[$driver getMaster] getName]
      if {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie_net
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
      set tie_net $input_net
    }
    $port_term connect $shift_net
    puts "FLOW INFO stitch: chain $bit on $port has [llength $members] flops"
  }
}
