set clock_tree_built 1
set input_db 5_1_grt.odb
set output_db 5_route.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$design/backend.tcl
source $flow_dir/$design/routing.tcl

# ANTENNAS BEFORE ROUTING
# The ASAP7 technology LEF has no antenna rules and the library no diode
# cell, so there is nothing to repair. The check after routing records that.

# DETAILED ROUTE
# A pass that must reach the later stages in a fixed time can end the router
# early, with its violations left in the layout and counted below.
if {[info exists ::env(FLOW_DROUTE_END_ITER)] && $::env(FLOW_DROUTE_END_ITER) ne ""} {
  set droute_end_iteration $::env(FLOW_DROUTE_END_ITER)
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $results/5_route_maze.log \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step 10 -verbose 1
write_db $results/$output_db

# RESULTS
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set drc_file [open $reports/5_route_drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc_file
}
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
