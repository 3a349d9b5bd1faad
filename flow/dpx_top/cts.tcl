set input_db 3_place.odb
set output_db 4_cts.odb
source [file join [file dirname [info script]] .. scripts load.tcl]
source $flow_dir/$design/backend.tcl
source $flow_dir/scripts/stage_report.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts every macro on one tree, which would clock the band
# SRAMs with the slices, well ahead of the buffer managers' flops. Their
# clock pins come off the net here and join the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $band_master} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clock_pins [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "FLOW INFO cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# SLICE CLOCK PINS
# With the slices on the tree, the tree builder gave them a macro tree of its
# own, 720 ps deep at SS, and delayed the register tree by 25 buffers to
# match it plus the slices' own insertion delay: the top's flops were clocked
# at 1,240 ps (T12, a probe on its tree database). The slices now come off
# the net and get their own repeater chains from the clk port below, so the
# register tree is built alone.
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend slice_clock_pins [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $slice_clock_pins] != 4} {
  flow_fail cts [list "found [llength $slice_clock_pins] slice clock pins, not 4"]
}
puts "FLOW INFO cts: [llength $slice_clock_pins] slice clock pins held off the tree"

# CLOCK TREE
# One register tree, in which each clock gate is a sink clustered with the
# flops around it, and below each gate a tree of its own. By default the tree
# builder takes the gates for macro sinks: in T14 it put the 410 gates of clk
# on a tree of their own, 11 buffers deep across the strip, and delayed the
# register tree by ten delay buffers to match, so that a gated and an ungated
# flop side by side shared only the root. -no_insertion_delay keeps the gates
# with the registers. Timing repair waits for the SDC with propagated clocks,
# below.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# A gate with a few flops drives them itself. The tree builder would put two
# buffers between them, about 85 ps at SS from the gate's clock pin to five
# flops, where the gate alone takes about 35 ps. The nets go to the builder
# as odb nets, because set_cts_config -skip_nets matched only the names
# without brackets (4 of 292).
set direct_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[$net getITermCount] - 1 <= $gate_direct_fanout} {
    $net setSigType CLOCK
    cts::set_skip_clock_nets $net
    incr direct_count
  }
}
puts "FLOW INFO cts: $direct_count clock gates drive their flops without a tree"

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -repair_clock_nets -no_insertion_delay
write_db $results/4_1_cts_tree.odb

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin loads as much as fifty flops, so each SRAM gets a buffer
# of its own beside the pin, on the net that feeds the leaf buffers nearest
# to it. That clocks the SRAM a little ahead of the flops around it, which
# leaves less of its input hold to buffers.
proc clock_path_nets {net} {
  set nets [list [$net getName]]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $nets
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets [$net getName]
  }
}

set feeder_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set drives_flops 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[string match SDFH* [$master getName]]} {
      set drives_flops 1
      break
    }
  }
  set net [[$inst findITerm A] getNet]
  if {$drives_flops && $net ni $feeder_nets} {
    lappend feeder_nets $net
  }
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach entry $sram_clock_pins {
  lassign $entry inst net_name
  set iterm [$inst findITerm $sram_clock_pin]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach net $feeder_nets {
    if {$net_name ni [clock_path_nets $net]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [[$load getInst] getOrigin] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} {
    flow_fail cts [list "no feeder net of $net_name for [$inst getName]"]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set buffer_net [odb::dbNet_create $block clknet_sram_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net

  # The buffer goes just outside the macro's keep-out, level with the pin.
  set macro_box [$inst getBBox]
  set offset [expr {round(($macro_halo + 0.5) * [$block getDefUnits])}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$sram_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "FLOW INFO cts: [$inst getName] clocked by clkbuf_sram_$index from [$best getName]"
  incr index
}

# CLOCK GATES ON THE REGISTER TREE
# A gate clocked with the flops of its leaf clocks its own flops later by the
# delay of the gate and its tree, about 35 ps for a gate that drives its flops
# and 85 to 105 ps for one with a tree. Each late gate is hung higher up the
# register tree, where the clock arrives early enough to put its flops level
# with the ungated flops around them. Gates close together with a similar
# target share a buffer of their own, which also takes them off the leaves
# that the tree builder filled with up to 20 gates. A tree net takes at most
# $gate_net_limit such loads, so that the buffers it already drives keep
# their timing.
proc clock_tree_flops {net} {
  set flops {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $load
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend flops {*}[clock_tree_flops [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc buffer_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc gate_count {net} {
  set count 0
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getName] eq $::clock_gate_master} {
      incr count
    }
  }
  return $count
}

# Ungated flops by 10 um bin, with their late arrivals.
report_checks -path_delay max -scenes slow -group_path_count 1 > /dev/null
set bin [expr {10 * [$block getDefUnits]}]
set ungated {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [buffer_input_net $net] eq "" ||
      [[$block findNet [lindex [clock_path_nets $net] end]] getFirstOutput] ne "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      lassign [[$load getInst] getOrigin] x y
      dict lappend ungated "[expr {$x / $bin}] [expr {$y / $bin}]" [pin_arrival $load]
    }
  }
}

# Each gate's target: the clock pin arrival that puts the mean of its flops
# on the mean of the ungated flops within one bin of them, or else of the
# flops on its leaf.
set gate_target {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set flops [clock_tree_flops [[$inst findITerm GCLK] getNet]]
  set delay [expr {[mean [lmap flop $flops {pin_arrival $flop}]] - [pin_arrival $iterm]}]
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [[$flop getInst] getOrigin] x y
    lappend xs [expr {$x / $bin}]
    lappend ys [expr {$y / $bin}]
  }
  set around {}
  for {set i [expr {[tcl::mathfunc::min {*}$xs] - 1}]} {$i <= [tcl::mathfunc::max {*}$xs] + 1} {incr i} {
    for {set j [expr {[tcl::mathfunc::min {*}$ys] - 1}]} {$j <= [tcl::mathfunc::max {*}$ys] + 1} {incr j} {
      if {[dict exists $ungated "$i $j"]} {
        lappend around {*}[dict get $ungated "$i $j"]
      }
    }
  }
  if {![llength $around]} {
    foreach load [[$iterm getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend around [pin_arrival $load]
      }
    }
  }
  if {[llength $around]} {
    dict set gate_target $inst [expr {[mean $around] - $delay}]
  }
}

proc gate_offset {inst} {
  return [expr {[pin_arrival [$inst findITerm CLK]] - [dict get $::gate_target $inst]}]
}
set offsets [lmap inst [dict keys $gate_target] {gate_offset $inst}]
puts [format "FLOW INFO cts: %d gates' flops %.1f ps after the ungated flops around them on the tree as built" \
  [llength $offsets] [mean $offsets]]

# Register tree nets, with the position and arrival of each load.
set tree_taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [buffer_input_net $net] eq "" || [string match clknet_sram_* [$net getName]]} {
    continue
  }
  set root [$block findNet [lindex [clock_path_nets $net] end]]
  if {[$root getFirstOutput] ne "NULL"} {
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads [list {*}[[$load getInst] getOrigin] [pin_arrival $load]]
    }
  }
  dict set tree_taps $net [list [$root getName] $loads]
}

set tap_use {}
proc best_tap {root x y wanted skip reach} {
  set reach [expr {$reach * [$::block getDefUnits]}]
  set best {}
  set best_error 1e30
  dict for {net entry} $::tree_taps {
    lassign $entry net_root loads
    if {$net_root ne $root || $net eq $skip ||
        ([dict exists $::tap_use $net] && [dict get $::tap_use $net] >= $::gate_net_limit)} {
      continue
    }
    set nearest 1e30
    foreach load $loads {
      lassign $load load_x load_y load_arrival
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set arrival $load_arrival
      }
    }
    if {$nearest <= $reach && abs($arrival - $wanted) < $best_error} {
      set best_error [expr {abs($arrival - $wanted)}]
      set best [list $net $arrival]
    }
  }
  return $best
}

# Gates to move, by tree, tile and target. A gate near its target stays,
# unless its net clocks more than $leaf_gate_limit gates.
set span [expr {round($gate_group_span * [$block getDefUnits])}]
set tiles {}
dict for {inst target} $gate_target {
  set iterm [$inst findITerm CLK]
  if {abs([gate_offset $inst]) <= $gate_tolerance && [gate_count [$iterm getNet]] <= $leaf_gate_limit} {
    continue
  }
  lassign [$inst getOrigin] x y
  set root [lindex [clock_path_nets [$iterm getNet]] end]
  dict lappend tiles [list $root [expr {$x / $span}] [expr {$y / $span}]] [list $inst $target]
}
set groups {}
dict for {key members} $tiles {
  set group {}
  foreach member [lsort -real -index 1 $members] {
    lassign $member inst target
    if {[llength $group] && ($target - $first > $gate_group_window || [llength $group] >= $gate_group_size)} {
      lappend groups [list [lindex $key 0] [llength $group] $group]
      set group {}
    }
    if {![llength $group]} {
      set first $target
    }
    lappend group $inst
  }
  lappend groups [list [lindex $key 0] [llength $group] $group]
}

# A lone gate moves to the tree net nearest its target, a group to a buffer
# of its own on the net nearest its target less the buffer's delay.
set buffer_master [[ord::get_db] findMaster $gate_buffer]
set gate_buffers {}
set moved 0
set unplaced 0
foreach entry [lsort -integer -decreasing -index 1 $groups] {
  lassign $entry root size insts
  set x [expr {round([mean [lmap inst $insts {lindex [$inst getOrigin] 0}]])}]
  set y [expr {round([mean [lmap inst $insts {lindex [$inst getOrigin] 1}]])}]
  set target [mean [lmap inst $insts {dict get $gate_target $inst}]]
  set now [mean [lmap inst $insts {expr {abs([gate_offset $inst])}}]]
  if {$size == 1} {
    set iterm [[lindex $insts 0] findITerm CLK]
    set tap [best_tap $root $x $y $target [$iterm getNet] $gate_reach]
    if {![llength $tap] || abs([lindex $tap 1] - $target) >= $now} {
      incr unplaced
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $tap 0]
  } else {
    set tap [best_tap $root $x $y [expr {$target - $gate_buffer_delay}] "" $gate_buffer_reach]
    if {![llength $tap] || abs([lindex $tap 1] + $gate_buffer_delay - $target) >= $now} {
      incr unplaced $size
      continue
    }
    set index [llength $gate_buffers]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_gate_$index]
    set buffer_net [odb::dbNet_create $block clknet_gate_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $tap 0]
    [$buffer findITerm Y] connect $buffer_net
    foreach inst $insts {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $buffer_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend gate_buffers [list $buffer $root $insts]
  }
  dict incr tap_use [lindex $tap 0]
  incr moved $size
}
estimate_parasitics -placement

# The buffer's delay was a guess, so each buffer whose gates missed their
# target moves again, to the net nearest its input arrival less the miss.
set retapped 0
for {set pass 0} {$pass < 2} {incr pass} {
  foreach entry $gate_buffers {
    lassign $entry buffer root insts
    set miss [mean [lmap inst $insts {gate_offset $inst}]]
    if {abs($miss) <= $gate_tolerance} {
      continue
    }
    set input [$buffer findITerm A]
    set net [$input getNet]
    set wanted [expr {[pin_arrival $input] - $miss}]
    lassign [$buffer getOrigin] x y
    dict incr tap_use $net -1
    set tap [best_tap $root $x $y $wanted $net $gate_buffer_reach]
    if {[llength $tap] && abs([lindex $tap 1] - $wanted) < abs($miss)} {
      $input disconnect
      $input connect [lindex $tap 0]
      dict incr tap_use [lindex $tap 0]
      incr retapped
    } else {
      dict incr tap_use $net
    }
  }
  estimate_parasitics -placement
}

# Tree buffers left without loads
set removed 0
while {1} {
  set empty {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getITermCount] == 1 && ![llength [$net getBTerms]]} {
      lappend empty $inst
    }
  }
  if {![llength $empty]} {
    break
  }
  foreach inst $empty {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
estimate_parasitics -placement
set offsets [lmap inst [dict keys $gate_target] {gate_offset $inst}]
set flop_offsets {}
dict for {inst target} $gate_target {
  set flop_count [llength [clock_tree_flops [[$inst findITerm GCLK] getNet]]]
  lappend flop_offsets {*}[lrepeat $flop_count [gate_offset $inst]]
}
puts [format "FLOW INFO cts: %d clock gates moved, %d on %d buffers of their own, %d buffers moved again, %d left in place, %d empty tree buffers removed" \
  $moved [tcl::mathop::+ 0 {*}[lmap entry $gate_buffers {llength [lindex $entry 2]}]] [llength $gate_buffers] $retapped $unplaced $removed]
puts [format "FLOW INFO cts: gates' flops %.1f ps (per gate) and %.1f ps (per flop) after the ungated flops around them" \
  [mean $offsets] [mean $flop_offsets]]

# LEAF SLEW
# A clock net with a sink over $clock_pin_slew ps gets a second buffer of the
# same cell on the same input net, which takes the half of the sinks along
# the net's longer side; each buffer then sits at the middle of its half.
set split_index 0
for {set pass 0} {$pass < 3} {incr pass} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [buffer_input_net $net] eq ""} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] &&
          [get_property [get_pins [$load getName]] slew_max_rise] > $clock_pin_slew} {
        lappend over $net
        break
      }
    }
  }
  if {![llength $over]} {
    break
  }
  foreach net $over {
    set driver [[$net getFirstOutput] getInst]
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads [list $load {*}[[$load getInst] getOrigin]]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set loads [lsort -integer -index [expr {$axis + 1}] $loads]
    set half [expr {[llength $loads] / 2}]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_index]
    set buffer_net [odb::dbNet_create $block clknet_split_$split_index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [buffer_input_net $net]
    [$buffer findITerm Y] connect $buffer_net
    foreach load [lrange $loads $half end] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $buffer_net
    }
    foreach inst [list $driver $buffer] part [list [lrange $loads 0 $half-1] [lrange $loads $half end]] {
      $inst setLocation [expr {round([mean [lmap load $part {lindex $load 1}]])}] \
        [expr {round([mean [lmap load $part {lindex $load 2}]])}]
      $inst setPlacementStatus PLACED
    }
    incr split_index
  }
  estimate_parasitics -placement
}
puts "FLOW INFO cts: $split_index clock nets split for sink slew"

# LONG CLOCK NETS
# Global route takes the upper tree nets 1.7 to 2.7 times as far as the
# placement estimate does, detouring them on M6 and M7 round the congested
# band, so that nets that read under $clock_pin_slew ps here miss at global
# route (T17). A load more than $clock_net_reach um from its driver
# (Manhattan) goes, with the other far loads on the same side of the driver,
# to a repeater of the driver's cell placed halfway to their centre. A
# repeater's own net can be long again, so the step runs up to four passes.
# It follows the leaf slew step, whose splits move a driver and its new
# buffer to the middle of their loads and so can stretch their input net.
set reach_index 0
set reach_dbu [expr {round($clock_net_reach * [$block getDefUnits])}]
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [buffer_input_net $net] eq "" ||
        [string match clknet_sram_* [$net getName]]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getOrigin] driver_x driver_y
    set sides {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [[$load getInst] getOrigin] x y
      set dx [expr {$x - $driver_x}]
      set dy [expr {$y - $driver_y}]
      if {abs($dx) + abs($dy) <= $reach_dbu} {
        continue
      }
      if {abs($dx) >= abs($dy)} {
        set side [expr {$dx >= 0 ? "east" : "west"}]
      } else {
        set side [expr {$dy >= 0 ? "north" : "south"}]
      }
      dict lappend sides $side [list $load $x $y]
    }
    dict for {side loads} $sides {
      set centre_x [mean [lmap load $loads {lindex $load 1}]]
      set centre_y [mean [lmap load $loads {lindex $load 2}]]
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_reach_$reach_index]
      set buffer_net [odb::dbNet_create $block clknet_reach_$reach_index]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      foreach load $loads {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $buffer_net
      }
      $buffer setLocation [expr {round(($driver_x + $centre_x) / 2)}] [expr {round(($driver_y + $centre_y) / 2)}]
      $buffer setPlacementStatus PLACED
      incr reach_index
      incr added
    }
  }
  if {!$added} {
    break
  }
}
estimate_parasitics -placement
puts "FLOW INFO cts: $reach_index repeaters on clock nets with loads over $clock_net_reach um from their driver"

# SLICE CLOCK CHAINS
# A root buffer at the clk port drives one repeater chain for each slice,
# from beside the port to just below the slice's clock pin, a repeater at
# least every $slice_chain_step um. The chains of the inner slices are
# shorter; clock_balance.tcl pads them at the pin, and delays the register
# tree at the port where the slices' flops would otherwise be late.
set dbu [$block getDefUnits]
set chain_master [[ord::get_db] findMaster $slice_chain_buffer]
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set feed_x [$port_box xCenter]
set feed_y [expr {round(($core_margin + 2.0) * $dbu)}]
set feed [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_slices_feed]
set feed_net [odb::dbNet_create $block clknet_slices_feed]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $port_net
[$feed findITerm Y] connect $feed_net
$feed setLocation $feed_x $feed_y
$feed setPlacementStatus PLACED
foreach entry $slice_clock_pins {
  lassign $entry inst net_name
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set end_x [$pin_box xCenter]
  set end_y [expr {[[$inst getBBox] yMin] - round(2.0 * $dbu)}]
  set start_y [expr {$feed_y + round(2.0 * $dbu)}]
  set length [expr {(abs($end_x - $feed_x) + abs($end_y - $start_y)) / double($dbu)}]
  set count [expr {max(2, int(ceil($length / $slice_chain_step)) + 1)}]
  set net $feed_net
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / ($count - 1)}]
    set name clkbuf_slice_[$inst getName]_$index
    set buffer [odb::dbInst_create $block $chain_master $name]
    set out [odb::dbNet_create $block clknet_slice_[$inst getName]_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($feed_x + $fraction * ($end_x - $feed_x))}] \
      [expr {round($start_y + $fraction * ($end_y - $start_y))}]
    $buffer setPlacementStatus PLACED
    set net $out
  }
  $iterm connect $net
  puts [format "FLOW INFO cts: %s/clk fed by %d repeaters over %.1f um" [$inst getName] $count $length]
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# The SDC is read again with propagated clocks, so port budgets count from
# the built tree. scan_en is freed after it, so that the shift paths get hold
# repair in the same session.
set clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
source $flow_dir/$design/clock_balance.tcl
# SCAN ORDER
# The top keeps the order that stitching gave its chains: each runs from the
# west edge through 10 um columns of flops and back. Ordering them by clock
# path (flow/scripts/scan_reorder.tcl, as in the slice) took the ends of
# chains 16 to 18 far from their ports (scan_out[17] at -3,122.8 ps after
# T10's tree), so the shift paths here are left to hold repair.
estimate_parasitics -placement
write_db $results/4_2_cts_sram.odb
report_clock_skew -setup -scenes slow > $reports/4_1_cts_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/4_1_cts_skew.rpt
flow_stage_summary 4_1_cts_tree placement

# HOLD REPAIR
# Setup waits for global route, whose parasitics put the band's long nets on
# their real layers. Hold paths are short, so placement parasitics serve.
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_buffer_cells

# LEGALIZATION
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set legality [utl::teeStringEnd]
if {[regexp {ERROR|violation} $legality]} {
  flow_fail placement [split $legality "\n"]
}
puts "FLOW PASS placement: check_placement clean"
# global_connect skips cells under dont_touch, so the delay chains are freed first.
unset_dont_touch [get_cells -quiet {axi_delaybuf_* clk_delaybuf_* slice_delaybuf_* clkbuf_slice*}]
global_connect
flow_check_supplies {VDD VSS}

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -scenes slow > $reports/4_cts_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/4_cts_skew.rpt
flow_stage_summary 4_cts placement
write_db $results/$output_db
