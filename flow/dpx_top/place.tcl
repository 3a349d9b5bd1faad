set input_db 2_floorplan.odb
set output_db 3_place.odb
source [file join [file dirname [info script]] .. scripts load.tcl]

# GLOBAL PLACEMENT
global_placement -density $place_density -pad_left 1 -pad_right 1
write_db $results/3_1_place_gp.odb

# SCAN CHAINS AND PORT BUFFERS
source $flow_dir/scripts/stitch.tcl
buffer_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
write_db $results/3_2_place_repaired.odb

# The top has no setup repair here. With ideal clocks its worst paths are
# long band wires that the resizer works on for over a quarter of an hour a
# pass, so setup is repaired once the clock tree exists.

# DETAILED PLACEMENT
# Port buffers of the ingress pins sit in the north strip, and those of
# pins next to a band macro cross it to the nearest row.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {60 60}
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set legality [utl::teeStringEnd]
if {[regexp {ERROR|violation} $legality]} {
  flow_fail placement [split $legality "\n"]
}
puts "FLOW PASS placement: check_placement clean"

# CHECKS AND REPORTS
global_connect
estimate_parasitics -placement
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
