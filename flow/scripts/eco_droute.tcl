set clock_tree_built 1
set input_db 5_eco_grt.odb
set output_db 5_eco_route.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$design/backend.tcl
source $flow_dir/$design/routing.tcl
set block [ord::get_db_block]

# DETAILED ROUTE OF THE ECO
# The router keeps every routed net in its first iteration and routes the
# nets that the ECO left without wires along their new guides.
set eco_route_end_iteration 20
file delete -force $reports/5_eco_route_drc.rpt
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_route -output_drc $reports/5_eco_route_drc.rpt -output_maze $results/5_eco_route_maze.log \
  -droute_end_iter $eco_route_end_iteration -drc_report_iter_step 10 -verbose 1
write_db $results/$output_db

# RESULTS
set violations 0
if {[file exists $reports/5_eco_route_drc.rpt]} {
  set drc_file [open $reports/5_eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
}
set unrouted [llength [lmap net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set net
}]]
puts "FLOW INFO eco route: $violations DRC violations, $unrouted unrouted nets"
if {$unrouted} {
  flow_fail eco_route [list "$unrouted nets without wires"]
}
