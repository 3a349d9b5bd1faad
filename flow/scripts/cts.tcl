set input_db 3_place.odb
set output_db 4_cts.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$design/backend.tcl
source $flow_dir/scripts/stage_report.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops. Take their clock pins off now and join them to the
# register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clock_pins [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "FLOW INFO cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# CLOCK GATE COPIES
# Each clock gate of the slice drives 160 to 592 flops, spread over up to
# 136 um of the pin rows, and the tree builder gave each gate a subtree of
# its own across that width. Each gate is copied instead, once for every
# group of at most $gate_copy_fanout flops within $gate_copy_span um, which
# the copy drives by itself from among them. A copy takes its scan enable
# from the enable leaf of one of its flops, so that the enable nets stay
# local.
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_groups {loads fanout span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout && max($width, $height) <= $span} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [load_groups [lrange $loads 0 $half-1] $fanout $span] \
    [load_groups [lrange $loads $half end] $fanout $span]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_master]
set copy_span [expr {round($gate_copy_span * [$block getDefUnits])}]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    lappend gates $inst
  }
}
set copies 0
array set enable_loads {}
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach load [clock_net_loads $net] {
    set box [[$load getInst] getBBox]
    lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [load_groups $loads $gate_copy_fanout $copy_span]
  foreach group $groups index [lsearch -all [lrepeat [llength $groups] 0] 0] {
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
      }
      incr copies
    }
    foreach load $group {
      set enable [[[lindex $load 0] getInst] findITerm SE]
      if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [string match scan_enable_leaf_* [[$enable getNet] getName]]} {
        [$copy findITerm SE] disconnect
        [$copy findITerm SE] connect [$enable getNet]
        break
      }
    }
    set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend enable_loads([$inst getName]) [list [$copy findITerm ENA] $x $y]
  }
}

# GATE ENABLE TREES
# The copies of a gate share its enable net, which the electrical repair
# strung as a chain of 16 small buffers along the pin rows (-302.1 ps on
# the enable of the first gate-copy tree of R9). Each enable gets a tree
# instead, split by location as the copies are.
set enable_master [[ord::get_db] findMaster $enable_buffer]
set enable_buffers 0
foreach inst $gates {
  set enable_net [[$inst findITerm ENA] getNet]
  set loads $enable_loads([$inst getName])
  while {[llength $loads] > $enable_fanout} {
    set next {}
    foreach group [load_groups $loads $enable_fanout 1000000000] {
      set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
      set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
      set buffer [odb::dbInst_create $block $enable_master "enable_buffer_$enable_buffers"]
      set buffer_net [odb::dbNet_create $block "enable_buffer_${enable_buffers}_net"]
      incr enable_buffers
      [$buffer findITerm A] connect $enable_net
      [$buffer findITerm Y] connect $buffer_net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $buffer_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
  }
}
detailed_placement
puts "FLOW INFO cts: [llength $gates] clock gates, $copies copies added, $enable_buffers enable buffers"

# CLOCK TREE
# One register tree, in which each gate copy is a sink among the flops
# around it and drives its own flops without buffers. Without
# -no_insertion_delay the tree builder puts the gates on a tree of their own
# and delays the register tree to match, so that a gated and an ungated flop
# side by side share only the root. Timing repair inside the tree builder is
# skipped, because it would run with the SDC's ideal clocks. Wire estimates
# use the trunk layers (kit settings).
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    set net [[$inst findITerm GCLK] getNet]
    $net setSigType CLOCK
    cts::set_skip_clock_nets $net
  }
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -repair_clock_nets -no_insertion_delay
write_db $results/4_1_cts_tree.odb

# CLOCK PORT
# The clk pin sits on the south edge, and its wire to the root buffer among
# the sinks took that buffer's input to 66.2 ps at SS on the global route.
# A buffer beside the pin drives that wire.
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_port]
set port_buffer_net [odb::dbNet_create $block clknet_port]
$port_buffer_net setSigType CLOCK
foreach load [clock_net_loads $port_net] {
  $load disconnect
  $load connect $port_buffer_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_buffer_net
$port_buffer setLocation [[$port getBBox] xCenter] [expr {round(($core_margin + 1.0) * [$block getDefUnits])}]
$port_buffer setPlacementStatus PLACED

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin loads as much as fifty flops, so each SRAM gets a buffer
# of its own beside the pin, on the net that feeds the leaf buffers nearest
# to it, so the SRAM is clocked at the level of the flops around it.
proc clock_path_nets {net} {
  set nets [list [$net getName]]
  while {1} {
    set driver [clock_net_driver $net]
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
    set master [$load getInst]
    if {[[$master getMaster] isSequential] && [$master getMaster] ne $gate_master} {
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
    foreach load [clock_net_loads $net] {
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
  set macro_box [$inst getBBox]
  set offset [expr {round(($macro_halo + 0.5) * [$block getDefUnits])}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$sram_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "FLOW INFO cts: [$inst getName] clocked by clkbuf_sram_$index from [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its nearest leaf buffer"
  incr index
}

# CONSTRAINTS WITH THE TREE
# The SDC is read again with propagated clocks, so port budgets count from
# the built tree. scan_en is freed after it, so that the shift paths get hold
# repair in the same session.
set clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REGISTER LEAVES
# A flop behind a gate copy is clocked one cell after its tree leaf, the
# gate. Every ungated flop gets one cell after its leaf as well, a buffer of
# its own leaf net among those flops, so that gated and ungated flops side by
# side are clocked alike.
proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc flop_arrivals {} {
  set gated {}
  set ungated {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set iterm [$inst findITerm CLK]
    if {![$master isSequential] || $master eq $::gate_master || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [clock_net_driver [$iterm getNet]]
    if {$driver ne "" && [[$driver getInst] getMaster] eq $::gate_master} {
      lappend gated [pin_arrival $iterm]
    } else {
      lappend ungated [pin_arrival $iterm]
    }
  }
  return [list $gated $ungated]
}

proc report_arrivals {label} {
  lassign [flop_arrivals] gated ungated
  set all [concat $gated $ungated]
  puts [format "FLOW INFO cts: %s, flops %.1f to %.1f ps, gated mean %.1f, ungated mean %.1f" $label \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $gated] [mean $ungated]]
}

report_arrivals "tree as built"
set leaf_master [[ord::get_db] findMaster $register_leaf_buffer]
set leaf_count 0
foreach net [$block getNets] {
  set driver [clock_net_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops {}
  foreach load [clock_net_loads $net] {
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && $master ne $gate_master} {
      lappend flops $load
    }
  }
  if {![llength $flops]} {
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_flops_$leaf_count]
  set buffer_net [odb::dbNet_create $block clknet_flops_$leaf_count]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  set xs {}
  set ys {}
  foreach flop $flops {
    $flop disconnect
    $flop connect $buffer_net
    lassign [[$flop getInst] getOrigin] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $buffer setPlacementStatus PLACED
  incr leaf_count
}
estimate_parasitics -placement
puts "FLOW INFO cts: $leaf_count register leaf buffers"
report_arrivals "with register leaves"

# CLOCK SLEW
# A leaf net, which drives gates and register leaves or flops, with a sink
# over $clock_pin_slew ps gets a second driver of the same cell on the same
# inputs. That takes the half of the sinks along the net's longer side, and
# each driver then sits at the middle of its half. A net above the leaves
# that is over gets the strongest clock buffer as its driver, and is split
# in the same way if it already has it.
proc is_leaf_net {net} {
  foreach load [clock_net_loads $net] {
    set name [[$load getInst] getName]
    if {[string match BUF* [[[$load getInst] getMaster] getName]] && ![regexp {^(clkload|clkbuf_flops|clkbuf_sram)} $name]} {
      return 0
    }
  }
  return 1
}

proc over_slew {} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [clock_net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach load [clock_net_loads $net] {
      if {[get_property [get_pins [$load getName]] slew_max_rise] > $::clock_pin_slew} {
        lappend over $net
        break
      }
    }
  }
  return $over
}

set strongest [[ord::get_db] findMaster $cts_root_buffer]
set split_index 0
set resized 0
for {set pass 0} {$pass < 6} {incr pass} {
  set over {}
  set resized_before $resized
  foreach net [over_slew] {
    set driver [[clock_net_driver $net] getInst]
    if {[is_leaf_net $net]} {
      lappend over $net
    } elseif {[string match BUF* [[$driver getMaster] getName]] && [$driver getMaster] ne $strongest} {
      $driver swapMaster $strongest
      incr resized
    } else {
      lappend over $net
    }
  }
  if {![llength $over]} {
    if {$resized == $resized_before} {
      break
    }
    estimate_parasitics -placement
    continue
  }
  foreach net $over {
    set driver [[clock_net_driver $net] getInst]
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set loads {}
    foreach load [clock_net_loads $net] {
      lappend loads [list $load {*}[[$load getInst] getOrigin]]
    }
    if {[llength $loads] < 2} {
      continue
    }
    set loads [lsort -integer -index [expr {$axis + 1}] $loads]
    set half [expr {[llength $loads] / 2}]
    set name [expr {[$driver getMaster] eq $gate_master ? "clkgate_split_$split_index" : "clkbuf_split_$split_index"}]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block clknet_split_$split_index]
    $copy_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
      }
    }
    foreach load [lrange $loads $half end] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $copy_net
    }
    foreach inst [list $driver $copy] part [list [lrange $loads 0 $half-1] [lrange $loads $half end]] {
      $inst setLocation [expr {round([mean [lmap load $part {lindex $load 1}]])}] \
        [expr {round([mean [lmap load $part {lindex $load 2}]])}]
      $inst setPlacementStatus PLACED
    }
    incr split_index
  }
  estimate_parasitics -placement
}

puts "FLOW INFO cts: $split_index clock nets split and $resized drivers resized for slew"
report_arrivals "after the slew repair"

source $flow_dir/scripts/scan_reorder.tcl
estimate_parasitics -placement

# The buffers added here are not known to the repair commands as clock tree
# cells, so they are kept from being removed or resized.
set_dont_touch [get_cells -quiet {clkbuf_sram_* clkbuf_split_* clkbuf_flops_* clkbuf_port}]
detailed_placement
estimate_parasitics -placement
write_db $results/4_2_cts_sram.odb
report_clock_skew -setup -scenes slow > $reports/4_1_cts_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/4_1_cts_skew.rpt
flow_stage_summary 4_1_cts_tree placement

# TIMING REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_buffer_cells

# A second hold pass with plain buffers, for endpoints whose setup slack
# leaves no room for a whole delay cell (RSZ-0064 after the first pass).
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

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
unset_dont_touch [get_cells -quiet {clkbuf_sram_* clkbuf_split_* clkbuf_flops_* clkbuf_port}]
global_connect
flow_check_supplies {VDD VSS}

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -scenes slow > $reports/4_cts_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/4_cts_skew.rpt
flow_stage_summary 4_cts placement
write_db $results/$output_db
