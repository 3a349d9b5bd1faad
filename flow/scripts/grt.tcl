set clock_tree_built 1
set input_db 4_cts.odb
set output_db 5_1_grt.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$design/backend.tcl
source $flow_dir/$design/routing.tcl
source $flow_dir/scripts/stage_report.tcl
source $flow_dir/scripts/grt_checks.tcl

# The SDC holds scan_en by case analysis, so free it for the shift paths.
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
# Clock nets above the leaves stay on the trunk layers. The overflow sits
# in the channels at the SRAM pin edges, so no macro extension is set there.
# Layer assignment weighs wire resistance, so long nets go up to M4 to M6:
# without it, G12's first route put the payload write data on M2 and M3
# and read setup -412.9 ps, against -69.4 ps with it from the same tree.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
set overflow [route_with_overflow -congestion_iterations $grt_congestion_iterations -allow_congestion \
  -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose -resistance_aware]
write_db $results/5_1_grt_initial.odb
puts "FLOW INFO grt: overflow [overflow_text $overflow] after the first global route"

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
flow_stage_summary 5_1_grt_initial global_routing

# REPAIR
# On global-route parasitics the resizer reroutes the whole grid for every
# buffer it adds, and repair_design had not finished after 15 minutes, so the
# repairs read placement estimates and every changed net is routed once at
# the end. The timing above, on the routes, is the figure of the stage.
estimate_parasitics -placement
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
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
set overflow [route_with_overflow -end_incremental -allow_congestion -resistance_aware]
global_connect
puts "FLOW INFO grt: overflow [overflow_text $overflow] after repair"

# The incremental route rips nothing up, so any overflow that the repair
# buffers bring gets a full route of its own, which counts it.
if {$overflow != 0} {
  set overflow [route_with_overflow -congestion_iterations $grt_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/5_1_grt_congestion_rerouted.rpt -verbose -resistance_aware]
  puts "FLOW INFO grt: overflow [overflow_text $overflow] after a full route"
}
reroute_unguided [ord::get_db_block]

# REPORTS
estimate_parasitics -global_routing
report_clock_skew -setup -scenes slow > $reports/5_1_grt_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/5_1_grt_skew.rpt
flow_stage_summary 5_1_grt global_routing
write_db $results/$output_db
# FLOW_GRT_ALLOW_OVERFLOW=1 hands a congested route to the detailed router,
# so that a layout exists for the sign-off checks.
if {$overflow != 0} {
  if {[info exists ::env(FLOW_GRT_ALLOW_OVERFLOW)] && $::env(FLOW_GRT_ALLOW_OVERFLOW) eq "1"} {
    puts "FLOW WARN grt: overflow [overflow_text $overflow] handed to the detailed router"
  } else {
    flow_fail grt [list "overflow [overflow_text $overflow] remains, see $reports/5_1_grt_congestion_rerouted.rpt"]
  }
}
