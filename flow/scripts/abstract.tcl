set input_db 3_place.odb
source [file join [file dirname [info script]] load.tcl]

# TIMING VIEW
# Clocks are ideal at this stage, so the arcs leave out the slice's own tree.
# write_timing_model counts source latency into the arcs, hence the zero.
set corner [lindex $corners 0]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $results/${design}_$corner.lib
puts "FLOW INFO abstract: wrote ${design}_$corner.lib"

# PHYSICAL VIEW
# Every layer that the slice uses is blocked over its whole area, so the top
# crosses it on M7 and above only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  puts "FLOW INFO abstract: wrote $design.lef"
}
