set input_db 1_synth.odb
source [file join [file dirname [info script]] load.tcl]
flow_check_setup

# OUTLINE AND ROWS
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block.
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
write_db $results/2_1_floorplan.odb

# SCAN FLOPS
source $flow_dir/scripts/scan_swap.tcl
source $flow_dir/scripts/scan_enable_tree.tcl
write_db $results/2_2_scan.odb

# MACROS AND KEEP-OUTS
source $flow_dir/$design/macros.tcl
flow_check_macros $macro_orients
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
write_db $results/2_3_macros.odb

# POWER GRID
source $flow_dir/$design/pdn.tcl
# Cells other than macros and taps are not placed yet.
flow_check_supplies {VDD VSS} -floorplanning
write_db $results/2_4_pdn.odb

# PINS
source $flow_dir/$design/pins.tcl
report_design_area
write_db $results/2_floorplan.odb
