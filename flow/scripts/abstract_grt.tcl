set clock_tree_built 1
set input_db 5_1_grt.odb
source [file join [file dirname [info script]] load.tcl]
set views $::env(FLOW_VIEWS)
file mkdir $views

# TIMING VIEW
# Early views for the top's tree stage, from the slice after its global
# route and repair. The clock is propagated through the slice's own tree on
# the global route's parasitics, so the arcs carry its insertion delay and the
# clk pin loads the tree's root buffer. The placement views leave both out,
# and the top's hold repair on them started from -785.1 ps (T17). Source
# latency belongs to the top, hence the zero.
set corner [lindex $corners 0]
if {![grt::have_routes]} {
  flow_fail abstract [list "no global route loaded from $input_db"]
}
estimate_parasitics -global_routing
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts "FLOW INFO abstract: wrote ${design}_$corner.lib from the globally routed slice"

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "FLOW INFO abstract: wrote $design.lef"
}
