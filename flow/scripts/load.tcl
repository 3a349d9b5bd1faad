set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set design $::env(DESIGN_NAME)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set kit $::env(FLOW_KIT)
file mkdir $reports

source $flow_dir/scripts/checks.tcl
source $flow_dir/$design/settings.tcl
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# One session can hold both corners, except where a timing view is written.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN AND CONSTRAINTS
# The SDC sources the grade itself.
read_db $results/$input_db
flow_read_sdc $::env(FLOW_SDC)
source $kit/rc.tcl
source $kit/$design.layers.tcl
set_dont_use $dont_use_cells
