set input_db 2_floorplan.odb
set output_db 3_place.odb
source [file join [file dirname [info script]] load.tcl]

# GLOBAL PLACEMENT
# By wire length and routability. The timing-driven mode rebuffers some
# 50,000 pins twice per run here, which alone takes longer than the whole flow
# may take in CI. The routability mode reads the layer adjustment below, which
# is stricter than the global router's own, so that cells spread out of the
# deparser's crossbar before the router finds it full.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1
write_db $results/3_1_place_gp.odb

# SCAN CHAINS AND PORT BUFFERS
# The chains follow the placement, and their ports get buffers with the rest.
source $flow_dir/scripts/stitch.tcl
buffer_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# SETUP REPAIR
# Clocks are still ideal, so hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
write_db $results/3_2_place_repaired.odb

# DETAILED PLACEMENT
# Port buffers of pins above the macros must cross the macro to the nearest
# row, up to 60 um away.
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
# Buffers from the repairs join the supplies here.
global_connect
estimate_parasitics -placement
flow_check_setup
flow_check_macros $macro_orients
flow_check_supplies {VDD VSS}
source $flow_dir/scripts/report.tcl
write_db $results/$output_db
write_sdc -no_timestamp $results/3_place.sdc
write_def $results/3_place.def
