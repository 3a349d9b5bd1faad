# NETS WITHOUT A GLOBAL ROUTE
# An incremental global route after repair can leave a net that the repair
# made without any route guide (two nets of the slice's global route G9),
# and the detailed router then leaves it open. Marking such a net dirty in a
# second incremental route does not route it; a fresh net with the same pins
# is routed. Each such net is therefore replaced by a new one, which takes
# the old name once the route is done, and the stage fails if any net is
# still without a guide.
proc unguided_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc reroute_unguided {block} {
  set nets [unguided_nets $block]
  puts "FLOW INFO grt: [llength $nets] nets without a global route after repair"
  if {![llength $nets]} {
    return
  }
  global_route -start_incremental -allow_congestion
  set renames {}
  foreach net $nets {
    set name [$net getName]
    set fresh [odb::dbNet_create $block ${name}_unguided]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    lappend renames $fresh $name
    puts "FLOW INFO grt: $name replaced by a fresh net for the global router"
  }
  global_route -end_incremental -allow_congestion
  foreach {fresh name} $renames {
    $fresh rename $name
  }
  set left [unguided_nets $block]
  if {[llength $left]} {
    flow_fail global_route [list "[llength $left] nets still without a global route: [lmap net $left {$net getName}]"]
  }
  puts "FLOW PASS global_route: every signal net has a global route"
}

# OVERFLOW OF A ROUTE
# Runs one global_route call and returns the overflow that the router itself
# reports: the total of its final congestion table for a full route. An
# incremental route prints no table and writes no congestion report, only
# GRT-0115 when overflow is left, so it returns -1 (overflow left, count not
# reported) in that case and 0 without the warning. The congestion report
# file is no count: it holds at most 20,000 gcells (68,401 of T11's 326,369).
# A table whose total line cannot be read fails the stage.
proc route_with_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    return -code error $message
  }
  return [router_overflow $log]
}

proc router_overflow {log} {
  if {[string first "GRT-0096" $log] >= 0} {
    set table [string range $log [string last "Final congestion report:" $log] end]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $table -> overflow]} {
      flow_fail global_route [list "the router's congestion table has no total line that could be read"]
    }
    return $overflow
  }
  if {[string first "GRT-0115" $log] >= 0} {
    return -1
  }
  return 0
}

proc overflow_text {overflow} {
  return [expr {$overflow < 0 ? "left (count not reported by the incremental route)" : $overflow}]
}
