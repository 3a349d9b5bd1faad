set clock_tree_built 1
set input_db 5_eco.odb
set output_db 5_eco_grt.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$design/backend.tcl
source $flow_dir/$design/routing.tcl
source $flow_dir/scripts/stage_report.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Extraction runs in a process of its own, since it drops the router's
# patches from the database in memory.
set ::env(FLOW_EXTRACT_DB) $results/$input_db
set ::env(FLOW_EXTRACT_SPEF) $results/5_eco_route_before.spef
exec openroad -no_init -exit $flow_dir/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $results/5_eco_route_before.spef
}
flow_stage_summary 5_eco_route_before extracted

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -start_incremental -allow_congestion

# PORT REGISTER CLOCKS
# Registers on port paths must be clocked within 5% of the period of their
# mean. A few at the ingress edge hang on a detour of the gated trees and
# come 70 to 100 ps late. Such a register moves to the nearest leaf net of
# its own clock gate whose flops are clocked near that mean.
proc clock_root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc register_clock {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    return ""
  }
  return $iterm
}

# Each search frees the paths of the one before, so they are read in turn.
set port_registers [dict create]
foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set pin [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[register_clock $inst] ne ""} {
      dict set port_registers [$inst getName] $inst
    }
  }
}
proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
set arrivals {}
foreach inst [dict values $port_registers] {
  lappend arrivals [clock_arrival [register_clock $inst]]
}
set port_mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set port_window [expr {0.8 * 0.05 * [get_property [get_clocks clk] period]}]
puts [format "FLOW INFO eco route: %d port registers, clock arrival mean %.1f ps, window +/- %.1f ps" \
  [dict size $port_registers] $port_mean $port_window]

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [register_clock [$iterm getInst]] ne ""} {
      lappend flops [clock_arrival $iterm]
    }
  }
  if {[llength $flops] >= 2} {
    lappend leaf_nets [list $net [clock_root_of $net] [expr {[::tcl::mathop::+ {*}$flops] / [llength $flops]}]]
  }
}

set rewired_nets [dict create]
set rewired 0
foreach inst [dict values $port_registers] {
  set clock [register_clock $inst]
  if {abs([clock_arrival $clock] - $port_mean) <= $port_window} {
    continue
  }
  set root [clock_root_of [$clock getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 25.0
  foreach leaf $leaf_nets {
    lassign $leaf net net_root arrival
    if {$net_root ne $root || $net eq [$clock getNet] || abs($arrival - $port_mean) > 0.5 * $port_window} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    puts [format "FLOW INFO eco route: %s clocked at %.1f ps, no leaf of its gate near it" [$inst getName] [clock_arrival $clock]]
    continue
  }
  dict set rewired_nets [[$clock getNet] getName] [$clock getNet]
  dict set rewired_nets [$best getName] $best
  puts [format "FLOW INFO eco route: %s clocked at %.1f ps moves to %s, %.1f um away" \
    [$inst getName] [clock_arrival $clock] [$best getName] $best_distance]
  $clock disconnect
  $clock connect $best
  incr rewired
}
puts "FLOW INFO eco route: $rewired port registers moved to another leaf"

# Buffers that these moves leave without a load are removed, up the chain.
set unloaded 0
set removed 1
while {$removed} {
  set removed 0
  foreach net [dict values $rewired_nets] {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    dict unset rewired_nets [$net getName]
    dict set rewired_nets [$input_net getName] $input_net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr unloaded
    set removed 1
    break
  }
}
puts "FLOW INFO eco route: $unloaded clock buffers left without a load removed"

# FAR CLOCK LEAVES
# The register tree's branch buffers cover the lower part of the slice, so
# a leaf buffer among the ingress registers at the top edge hangs on a wire
# of some 300 um, which clocks its flops 100 ps late and with a 216 ps slew.
# Such a leaf gets a repeater of its branch buffer's size halfway along.
# The leaves of the gated trees lie up to 93 um from their drivers by
# design, and stay as built.
set far_leaf_distance 100.0
set repeaters 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} {
    continue
  }
  set input [$leaf findITerm A]
  set branch_net [$input getNet]
  set driver ""
  foreach iterm [$branch_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [$driver getLocation] driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($leaf_x - $driver_x) + abs($leaf_y - $driver_y)}]]
  if {$distance <= $far_leaf_distance} {
    continue
  }
  set repeater [odb::dbInst_create $block [$driver getMaster] clkbuf_repeat_$repeaters]
  set repeater_net [odb::dbNet_create $block clknet_repeat_$repeaters]
  $repeater_net setSigType CLOCK
  $input disconnect
  $input connect $repeater_net
  [$repeater findITerm A] connect $branch_net
  [$repeater findITerm Y] connect $repeater_net
  $repeater setLocation [expr {($leaf_x + $driver_x) / 2}] [expr {($leaf_y + $driver_y) / 2}]
  $repeater setPlacementStatus PLACED
  puts [format "FLOW INFO eco route: %s is %.1f um from %s, repeater clkbuf_repeat_%d" \
    [$leaf getName] $distance [$driver getName] $repeaters]
  incr repeaters
}

# SRAM OUTPUT REPEATERS
# An SRAM's output delay does not depend on its load, and the read data of
# the payload banks crosses 200 to 330 um of wire to the deparser (400 ps
# of wire delay on the worst bit). The resizer sees no wire on a net that it
# builds here, so it never buffers them itself. A net whose pins span more
# than the limit gets a repeater halfway between the pin and its loads.
set sram_output_wire 120.0
set sram_output_repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set sram_repeaters 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach output [$macro getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[ord::dbu_to_microns $span] <= $sram_output_wire} {
      continue
    }
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    lassign [$output getAvgXY] found pin_x pin_y
    set repeater [odb::dbInst_create $block $sram_output_repeater sram_repeat_$sram_repeaters]
    set repeater_net [odb::dbNet_create $block sram_repeat_net_$sram_repeaters]
    foreach load $loads {
      $load disconnect
      $load connect $repeater_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    $repeater setLocation [expr {($pin_x + $sum_x / [llength $loads]) / 2}] [expr {($pin_y + $sum_y / [llength $loads]) / 2}]
    $repeater setPlacementStatus PLACED
    incr sram_repeaters
  }
}
puts "FLOW INFO eco route: $sram_repeaters SRAM outputs with a repeater"

# SLEW, HOLD AND SETUP ON EXTRACTED WIRES
# The routed wires give data slews of 90 to 110 ps where the placement
# estimates gave under 81 ps, and hold at the input ports misses by up to
# 18 ps at FF.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -max_passes 4
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
set_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1

# LEGALIZATION
# Only new and resized cells may move, into the free sites around them, so
# no routed cell leaves its wires.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
# A site of space on each side of each placed cell leaves the routed cells
# beside it their pin access.
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moving [$inst getName]
  }
}
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $moving] -left 0 -right 0
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
utl::teeStringBegin
check_placement -verbose
set legality [utl::teeStringEnd]
if {[regexp {ERROR|violation} $legality]} {
  flow_fail eco_route [split $legality "\n"]
}
global_connect

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set changed_nets [dict merge $changed_nets $rewired_nets]
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FLOW INFO eco route: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion

write_db $results/$output_db
