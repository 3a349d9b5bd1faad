set clock_tree_built 1
set input_db 5_1_grt.odb
set output_db 5_route.odb
source [file join [file dirname [info script]] .. scripts load.tcl]
source $flow_dir/$design/backend.tcl
if {![grt::have_routes]} {
  flow_fail route [list "$input_db holds no global routes"]
}

# DETAILED ROUTE
# Guides come from the global route stored in the database. The slices block
# M1 to M6 over their whole area, so only M7 crosses them.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
if {[info exists ::env(FLOW_DROUTE_END_ITER)] && $::env(FLOW_DROUTE_END_ITER) ne ""} {
  set droute_end_iteration $::env(FLOW_DROUTE_END_ITER)
}
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $results/5_route_maze.log \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step 10 -verbose 1
write_db $results/$output_db

# RESULTS
# A missing DRC report means the router stopped early, which fails the stage.
# The router writes at most 10,000 markers of each type to the report, so the
# count is its own.
if {![file readable $reports/5_route_drc.rpt]} {
  flow_fail route [list "detailed_route wrote no $reports/5_route_drc.rpt"]
}
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/5_route_antennas.rpt
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set summary [open $reports/5_route.txt w]
puts $summary [format "%-28s %s" "DRC violations" $violations]
puts $summary [format "%-28s %s" "unrouted nets" $unrouted]
close $summary
puts "FLOW INFO route: $violations DRC violations, $unrouted unrouted nets"
if {$unrouted} {
  flow_fail route [list "$unrouted nets without wires"]
}
