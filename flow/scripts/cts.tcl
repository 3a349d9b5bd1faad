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

# CLOCK TREE
# Timing repair inside the tree builder is skipped, because it would run with
# the SDC's ideal clocks. Wire estimates use the trunk layers (kit settings).
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -repair_clock_nets
write_db $results/4_1_cts_tree.odb

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin loads as much as fifty flops, so each SRAM gets a buffer
# of its own beside the pin. The buffer hangs on the feeder net of register
# leaf buffers whose driver is nearest, so the SRAM is clocked at the level
# of the flops around it.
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
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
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
    foreach net_iterm [$net getITerms] {
      if {![$net_iterm isOutputSignal]} {
        continue
      }
      lassign [[$net_iterm getInst] getOrigin] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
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
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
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

# CLOCK SLEW REPAIR
# Some leaf nets of the gated trees stretch over 100 um of the pin rows and
# reach 140 ps. A leaf net over the target gets its buffer cloned, one copy
# for each stretch of split_width along its longer side, with the flops
# shared out by position. A net above the leaves that is still over gets the
# strongest clock buffer as its driver.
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

proc worst_load_slew {net} {
  set worst 0.0
  foreach load [clock_net_loads $net] {
    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc is_leaf_net {net} {
  foreach load [clock_net_loads $net] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
      return 0
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc split_clock_net {net driver split_width} {
  set block [ord::get_db_block]
  set loads [clock_net_loads $net]
  set xs {}
  set ys {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set positions [expr {$width >= $height ? $xs : $ys}]
  set span [ord::dbu_to_microns [expr {max($width, $height)}]]
  set groups [expr {min(4, max(2, int(ceil($span / $split_width))), [llength $loads])}]
  set order [lsort -integer -indices $positions]
  set per_group [expr {int(ceil(double([llength $loads]) / $groups))}]
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $order [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    if {![llength $members]} {
      break
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $xs $member]
      incr sum_y [lindex $ys $member]
    }
    if {$group == 0} {
      set buffer $inst
    } else {
      set index [incr ::clock_split_count]
      set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$index]
      set group_net [odb::dbNet_create $block clknet_split_$index]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $group_net
      foreach member $members {
        set load [lindex $loads $member]
        $load disconnect
        $load connect $group_net
      }
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
}

set clock_nets {}
foreach net [$block getNets] {
  set driver [clock_net_driver $net]
  if {$driver ne "" && [regexp {^(clkbuf|delaybuf)} [[$driver getInst] getName]] &&
      [llength [clock_net_loads $net]] > 0} {
    lappend clock_nets $net
  }
}

set clock_split_count 0
foreach net $clock_nets {
  if {[llength [clock_net_loads $net]] > 1 && [is_leaf_net $net] &&
      [worst_load_slew $net] > $clock_slew_target} {
    split_clock_net $net [clock_net_driver $net] $clock_split_width
  }
}
estimate_parasitics -placement
puts "FLOW INFO cts: $clock_split_count leaf buffers cloned"

set strongest [[ord::get_db] findMaster $cts_root_buffer]
set resized 0
foreach net [$block getNets] {
  set driver [clock_net_driver $net]
  if {$driver eq "" || ![regexp {^(clkbuf|delaybuf)} [[$driver getInst] getName]]} {
    continue
  }
  if {[worst_load_slew $net] > $clock_slew_target} {
    [$driver getInst] swapMaster $strongest
    incr resized
  }
}
puts "FLOW INFO cts: $resized clock buffers resized to $cts_root_buffer"

# TREE BALANCE
# The tree builder delays the ungated register tree by a chain of buffers to
# match its estimate of the gated trees. At SS that chain comes out about
# 50 ps too long here, so its buffers are removed one at a time while the
# register tree's median arrival is later than the gated trees' by more than
# half a buffer delay.
proc clock_root {net} {
  while {1} {
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [$driver getInst]
    }
    if {![string match BUF* [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc tree_medians {} {
  set gated {}
  set ungated {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {[clock_root [$clock_iterm getNet]] eq ""} {
      lappend ungated $arrival
    } else {
      lappend gated $arrival
    }
  }
  return [list [median $ungated] [median $gated]]
}

set chain {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]]} {
    set driver [clock_net_driver [[$inst findITerm A] getNet]]
    while {$driver ne "" && [string match delaybuf_* [[$driver getInst] getName]]} {
      lappend chain [$driver getInst]
      set driver [clock_net_driver [[[$driver getInst] findITerm A] getNet]]
    }
  }
}
foreach buffer $chain {
  lassign [tree_medians] ungated_median gated_median
  set buffer_pin [get_pins "[$buffer getName]/Y"]
  set buffer_delay [expr {[get_property $buffer_pin arrival_max_rise] - [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]}]
  puts [format "FLOW INFO cts: register tree median %.1f ps, gated trees %.1f ps" $ungated_median $gated_median]
  if {$ungated_median - $gated_median <= $buffer_delay / 2} {
    break
  }
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach load [clock_net_loads $output_net] {
    $load disconnect
    $load connect $input_net
  }
  puts "FLOW INFO cts: removed [$buffer getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
}

source $flow_dir/scripts/scan_reorder.tcl
estimate_parasitics -placement

# The buffers added here are not known to the repair commands as clock tree
# cells, so they are kept from being removed or resized.
set_dont_touch [get_cells -quiet {clkbuf_sram_* clkbuf_split_*}]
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
unset_dont_touch [get_cells -quiet {clkbuf_sram_* clkbuf_split_*}]
global_connect
flow_check_supplies {VDD VSS}

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -scenes slow > $reports/4_cts_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/4_cts_skew.rpt
flow_stage_summary 4_cts placement
write_db $results/$output_db
