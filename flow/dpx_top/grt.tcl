set clock_tree_built 1
set input_db 4_cts.odb
set output_db 5_1_grt.odb
source [file join [file dirname [info script]] .. scripts load.tcl]
source $flow_dir/$design/backend.tcl
source $flow_dir/$design/layer_report.tcl
source $flow_dir/scripts/stage_report.tcl
source $flow_dir/scripts/grt_checks.tcl

# The SDC holds scan_en by case analysis, so free it for the shift paths.
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
# Clock nets stay on the trunk layers. The resistance-aware pass puts the
# most critical nets, which are the band's long nets, on M6 and M7. Overflow
# left after the congestion iterations stops the stage, and the database is
# kept for the congestion map.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
set_macro_extension $grt_macro_extension
# FLOW_GRT_ALLOW_OVERFLOW=1 (see the end of the stage) keeps the route that
# the congestion iterations reach, and FLOW_GRT_ITERATIONS bounds them.
set allow_overflow [expr {[info exists ::env(FLOW_GRT_ALLOW_OVERFLOW)] && $::env(FLOW_GRT_ALLOW_OVERFLOW) eq "1"}]
if {[info exists ::env(FLOW_GRT_ITERATIONS)] && $::env(FLOW_GRT_ITERATIONS) ne ""} {
  set grt_iterations $::env(FLOW_GRT_ITERATIONS)
}
set grt_congestion_flag [expr {$allow_overflow ? "-allow_congestion" : ""}]

# CLOCK RULES
# With overflow left after the congestion iterations, the router drops the
# tree's double-spacing rule from a few congested clock nets and repeats all
# of its iterations, round after round (five rounds of ten in 2.5 hours on
# T9's first try). A route that may keep its overflow takes the rules off
# first.
if {$allow_overflow} {
  set ndr_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "FLOW INFO grt: non-default rules taken off $ndr_nets clock nets"
}
if {[catch {route_with_overflow -congestion_iterations $grt_iterations -critical_nets_percentage $grt_critical_percent -resistance_aware \
    {*}$grt_congestion_flag -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose} first_overflow]} {
  write_db $results/5_1_grt_failed.odb
  flow_fail global_route [list $first_overflow "congestion map in $reports/5_1_grt_congestion.rpt"]
}
puts "FLOW INFO grt: overflow [overflow_text $first_overflow] after the first global route"
write_db $results/5_1_grt_initial.odb
write_guides $results/5_1_grt_initial.guide
long_net_layers $results/5_1_grt_initial.guide $long_net_length $reports/5_1_grt_initial_layers.txt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
flow_stage_summary 5_1_grt_initial global_routing

# REPAIR
# Repair on global-route parasitics reroutes the whole grid for each change,
# which at the top's size takes hours, so the repairs read placement
# estimates at the average of M4 to M7, where the router puts the band's long
# nets, and every changed net is routed once at the end. Setup repair is
# bounded in passes, because a path that misses by more than the logic can
# give back only grows the netlist.
set_wire_rc -signal -layers {M4 M5 M6 M7}
estimate_parasitics -placement
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Buffer removal merges nets, and the global router's callback for the
# removed net crashed this OpenROAD build inside an incremental route
# (signal 11 in GlobalRouter::removeNet on T9), so the repair only sizes,
# swaps and adds.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal \
  -max_passes $setup_repair_passes
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_buffer_cells
detailed_placement
utl::teeStringBegin
check_placement -verbose
set legality [utl::teeStringEnd]
if {[regexp {ERROR|violation} $legality]} {
  flow_fail placement [split $legality "\n"]
}
set overflow [route_with_overflow -end_incremental -resistance_aware -allow_congestion]
reroute_unguided [ord::get_db_block]
global_connect
flow_check_supplies {VDD VSS}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so
# the check can only confirm that nothing is measured.
check_antennas -report_file $reports/5_1_grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
write_guides $results/route.guide
long_net_layers $results/route.guide $long_net_length $reports/5_1_grt_layers.txt
report_clock_skew -setup -scenes slow > $reports/5_1_grt_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/5_1_grt_skew.rpt
flow_stage_summary 5_1_grt global_routing
write_db $results/$output_db

# OVERFLOW AFTER REPAIR
# The incremental route after repair reports only whether overflow is left
# (route_with_overflow), so a count stands only for the first route.
puts "FLOW INFO grt: overflow [overflow_text $overflow] after repair"
# FLOW_GRT_ALLOW_OVERFLOW=1 hands a congested route to the detailed router,
# so that a first layout exists for the sign-off checks. Its violations then
# stand in the route stage's DRC report.
if {$overflow != 0} {
  if {$allow_overflow} {
    puts "FLOW WARN grt: overflow [overflow_text $overflow] handed to the detailed router ($first_overflow after the first route)"
  } else {
    flow_fail global_route [list "overflow [overflow_text $overflow] after repair"]
  }
}
