# EARLY VIEWS
# Views of the slice for the top before the slice is routed, from the placed
# slice (FLOW_VIEWS_FROM=place) or from the globally routed one
# (FLOW_VIEWS_FROM=grt). The placed slice has ideal clocks, so its arcs leave
# out the slice's own tree and its clk pin loads the unbuffered clock net;
# the top's hold repair on such views started from -785.1 ps (T17). After
# global route the clock is propagated through the slice's tree on the
# global route's parasitics, so the arcs carry the tree's insertion delay and
# clk loads the root buffer.
set views_from $::env(FLOW_VIEWS_FROM)
switch -- $views_from {
  place { set input_db 3_place.odb }
  grt {
    set clock_tree_built 1
    set input_db 5_1_grt.odb
  }
  default { error "abstract_early: FLOW_VIEWS_FROM is $views_from, not place or grt" }
}
source [file join [file dirname [info script]] load.tcl]
set views $::env(FLOW_VIEWS)
file mkdir $views

# TIMING VIEW
# Source latency belongs to the top, hence the zero.
set corner [lindex $corners 0]
if {$views_from eq "grt"} {
  if {![grt::have_routes]} {
    flow_fail abstract [list "no global route loaded from $input_db"]
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts "FLOW INFO abstract: wrote ${design}_$corner.lib from $input_db"

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "FLOW INFO abstract: wrote $design.lef"
}
