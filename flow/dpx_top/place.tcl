set input_db 2_floorplan.odb
set output_db 3_place.odb
source [file join [file dirname [info script]] .. scripts load.tcl]
source $flow_dir/$design/layer_report.tcl

# GLOBAL PLACEMENT
source $flow_dir/$design/sections.tcl
global_placement -density $place_density -pad_left 1 -pad_right 1
write_db $results/3_1_place_gp.odb

# SCAN CHAINS AND PORT BUFFERS
source $flow_dir/$design/stitch.tcl
buffer_ports

# LEGALIZATION
# The port buffers still stand on the die edge, outside the routing grid.
# Those of the ingress pins go to the north strip, and those of pins next to
# a band macro cross it to the nearest row, up to 60 um away.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {60 60}

# GLOBAL ROUTE FOR THE CONGESTION REPORT
# The unbuffered clock is left out.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -skip_large_fanout_nets $place_route_fanout -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/3_place_congestion.rpt

# ELECTRICAL REPAIR
# Repair on global-route parasitics reroutes the grid for every repeater and
# had not finished its first pass after 90 minutes. Placement estimates on the
# M2 and M3 resistance strung a repeater every 8 um or so along the band's
# long nets, so signal wires are estimated here at the average of M4 to M7,
# where the router puts the band's long nets.
set_wire_rc -signal -layers {M4 M5 M6 M7}
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
write_db $results/3_2_place_repaired.odb

# SETUP REPAIR
# Ideal clocks, and the band's long nets estimated on M4 to M7.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -max_passes 4

# SPREADING
# The repair's repeaters and upsized gates land next to their drivers, and
# on T15 they filled the band's rows under the slices' pins to 69%, against
# 17% after global placement, so the route overflowed there. A global
# placement that starts from the repaired positions spreads them back to the
# target density. Port buffers keep their places at the pins.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend port_buffers $inst
  }
}
global_placement -skip_initial_place -density $place_density -pad_left 1 -pad_right 1
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# DETAILED PLACEMENT
# The router knows none of the repair's new nets, so the routes are made
# again after legalization rather than updated.
detailed_placement -max_displacement {60 60}
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set legality [utl::teeStringEnd]
if {[regexp {ERROR|violation} $legality]} {
  flow_fail placement [split $legality "\n"]
}
puts "FLOW PASS placement: check_placement clean"
global_route -skip_large_fanout_nets $place_route_fanout -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/3_place_congestion_repaired.rpt

# CHECKS AND REPORTS
global_connect
write_guides $results/3_place.guide
long_net_layers $results/3_place.guide $long_net_length $reports/3_place_layers.txt
estimate_parasitics -global_routing
flow_check_setup
flow_check_macros $macro_orients
flow_check_supplies {VDD VSS}
source $flow_dir/scripts/report.tcl
source $flow_dir/$design/regions.tcl
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end \
  > $reports/3_place_endpoints.rpt
write_db $results/$output_db
write_sdc -no_timestamp $results/3_place.sdc
write_def $results/3_place.def
