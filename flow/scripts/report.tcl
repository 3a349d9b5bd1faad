# CELL COUNTS AND AREA
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 macros 0 flops 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]

# TIMING AT THE SLOW CORNER
# Ideal clocks and placement parasitics: an estimate until the tree and
# the routes exist.
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

set summary [open $reports/[file rootname [file tail $output_db]].txt w]
foreach {label value} [list \
    "instances (cells, no taps)" [dict get $counts cells] \
    "scan flops" [dict get $counts flops] \
    "tap cells" [dict get $counts taps] \
    "macros" [dict get $counts macros] \
    "cell area um2" [format %.1f $cell_area] \
    "macro area um2" [format %.1f $macro_area] \
    "core area um2" [format %.1f $core_area] \
    "utilization %" [format %.1f $utilization] \
    "SLVT share %" [format %.1f $slvt_share] \
    "setup WNS ps, slow, ideal clocks" [format %.1f $setup_slack] \
    "setup TNS ps, slow, ideal clocks" [format %.1f $setup_tns] \
    "hold WNS ps, fast, ideal clocks" [format %.1f $hold_slack]] {
  puts $summary [format "%-36s %s" $label $value]
  puts [format "FLOW INFO report: %-36s %s" $label $value]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  > $reports/[file rootname [file tail $output_db]]_setup.rpt
