set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_ROLE)
set parasitics $::env(FLAT_PARASITICS)
set reports $::env(FLAT_REPORTS)
set path_count 10
file mkdir $reports

proc flat_fail {message} {
  puts "FLAT FAIL $message"
  exit 1
}

if {$mode ni {func shift}} {
  flat_fail "unknown mode $mode"
}
if {$corner ni {slow fast}} {
  flat_fail "unknown corner $corner"
}
if {$parasitics eq "extracted"} {
  set label "sign-off"
} elseif {$parasitics eq "estimated"} {
  set label "ESTIMATE (placement parasitics, ideal clocks)"
} else {
  flat_fail "FLAT_PARASITICS must be extracted or estimated, not $parasitics"
}
puts "FLAT INFO $mode $corner: $label"

# INPUTS
# A missing netlist or SPEF stops the run. Without parasitics the timing would
# be of wireless nets, which is never a sign-off figure.
foreach variable {FLAT_SLICE_NETLIST FLAT_TOP_NETLIST FLAT_SLICE_SPEF FLAT_TOP_SPEF FLAT_SDC} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    flat_fail "missing input $variable ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
  }
}

# LIBRARIES AND NETLISTS
# The slice is read as its own netlist, so every copy is timed through its
# cells and not through the abstract's arcs.
# The kit's Liberty files warn on every timing group of an output pin (1212),
# which would bury the log.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dpx_top

set slices [get_cells -filter "ref_name == dpx_slice" *]
if {[llength $slices] == 0} {
  flat_fail "no instance of dpx_slice in the top netlist"
}
set slice_names {}
foreach slice $slices {
  lappend slice_names [get_full_name $slice]
}
set slice_names [lsort $slice_names]
puts "FLAT INFO slices expanded: [join $slice_names { }]"

# CONSTRAINTS
# The top's SDC with the grade's derates. Clocks are propagated only where a
# tree has been built.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
sta::redirect_string_begin
set status [catch {read_sdc $::env(FLAT_SDC)} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$status} {
  flat_fail "read_sdc stopped: $message"
}
if {[regexp -line {^.*(Warning|Error).*$} $sdc_log line]} {
  flat_fail "read_sdc: [string trim $line]"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. scan_en is released
# there, so the functional paths are timed at the shift period as well, which
# only adds paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slice_names {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
# Drivers without a load need no parasitics. A load left out of its driver's
# network is a real gap, and so is a loaded driver without any.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $reports/annotation.rpt w]
puts -nonewline $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  flat_fail "parasitic annotation report not understood"
}
set section none
set unloaded 0
set gaps {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "full"} {
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets -quiet $driver]
    }
    # An output left open (the tree's dummy loads, clkload*) gives the net NULL
    # and drives nothing.
    if {$pin ne "" && $net eq "NULL"} {
      incr unloaded
      continue
    }
    if {$net eq "" || $net eq "NULL"} {
      flat_fail "annotation report names $driver, which has no net"
    }
    sta::redirect_string_begin
    report_net [get_full_name $net]
    set net_report [sta::redirect_string_end]
    if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
      flat_fail "net report of $driver not understood"
    }
    if {$loads > 0} {
      lappend gaps "$driver has no parasitics"
    } else {
      incr unloaded
    }
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "partial"} {
    continue
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
    lappend gaps "$load is missing from the network of $driver"
  } elseif {[string trim $line] ne ""} {
    flat_fail "annotation report line not understood: $line"
  }
}
puts "FLAT INFO parasitics: $unloaded drivers without a load, [llength $gaps] gaps (annotation.rpt)"
if {[llength $gaps] && $parasitics eq "extracted"} {
  flat_fail "[llength $gaps] parasitic gaps, first: [lindex $gaps 0]"
}

# WORST SLACK
proc worst_path_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set setup_slack [worst_path_slack max]
set hold_slack [worst_path_slack min]
if {$setup_slack eq "" || $hold_slack eq ""} {
  flat_fail "no constrained path found"
}

# PATHS ACROSS SLICE BOUNDARIES
# Each slice's pins are the boundary, so a path through one of them starts and
# ends on different levels or in different slices.
set boundary_setup {}
set boundary_hold {}
foreach slice $slice_names {
  set pins [get_pins $slice/*]
  lappend boundary_setup [worst_path_slack max -through $pins]
  lappend boundary_hold [worst_path_slack min -through $pins]
  report_checks -path_delay max -through $pins -group_path_count $path_count -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/boundary_setup_$slice.rpt
  report_checks -path_delay min -through $pins -group_path_count $path_count -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/boundary_hold_$slice.rpt
}
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count $path_count -sort_by_slack -format full_clock_expanded > $reports/hold.rpt

# VERDICT
set summary [open $reports/summary.txt w]
proc summary_line {channel text} {
  puts $channel $text
  puts "FLAT INFO $text"
}
summary_line $summary "$mode $corner $label"
summary_line $summary "note: SRAM paths rest on the typical SRAM Liberty scaled by the grade, so their slack is an estimate"
summary_line $summary [format "%-28s %10s ps" "setup worst slack" $setup_slack]
summary_line $summary [format "%-28s %10s ps" "hold worst slack" $hold_slack]
foreach slice $slice_names setup $boundary_setup hold $boundary_hold {
  summary_line $summary [format "%-28s %10s ps" "setup through $slice" [expr {$setup eq "" ? "none" : $setup}]]
  summary_line $summary [format "%-28s %10s ps" "hold through $slice" [expr {$hold eq "" ? "none" : $hold}]]
}
close $summary

set failures {}
if {$setup_slack < 0} {
  lappend failures "setup worst slack $setup_slack ps"
}
if {$hold_slack < 0} {
  lappend failures "hold worst slack $hold_slack ps"
}
foreach slice $slice_names setup $boundary_setup hold $boundary_hold {
  if {$setup eq "" || $hold eq ""} {
    lappend failures "no constrained path through $slice"
  }
}
if {[llength $failures]} {
  flat_fail "$mode $corner $label: [join $failures {, }]"
}
puts "FLAT PASS $mode $corner $label: setup $setup_slack ps, hold $hold_slack ps"
