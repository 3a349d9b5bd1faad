# Sourced by the top's placement, or run alone on the database that
# FLOW_CHECK_DB names.
if {[info exists ::env(FLOW_CHECK_DB)]} {
  set flow_dir [file normalize [file join [file dirname [info script]] ..]]
  source $flow_dir/scripts/checks.tcl
  source $flow_dir/dpx_top/settings.tcl
  read_db $::env(FLOW_CHECK_DB)
}
set block [ord::get_db_block]

# REGIONS
# West end, band, north strip, slice channels and east end, in microns.
set slices_east [expr {$slice_origin_x + 3 * $slice_pitch + $slice_width}]
set slices_north [expr {$slice_origin_y + $slice_height}]
set regions [dict create \
  "west end" [list 0 0 $slice_origin_x $die_height] \
  band [list $slice_origin_x 0 $slices_east $slice_origin_y] \
  "north strip" [list $slice_origin_x $slices_north $slices_east $die_height] \
  channels [list $slice_origin_x $slice_origin_y $slices_east $slices_north] \
  "east end" [list $slices_east 0 $die_width $die_height]]

proc region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# ROW AREA
foreach name [dict keys $regions] {
  dict set region_rows $name 0.0
  dict set region_area $name 0.0
  dict set region_count $name 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [ord::dbu_to_microns [$box xMin]]
  set row_x1 [ord::dbu_to_microns [$box xMax]]
  set height [ord::dbu_to_microns [$box dy]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] + $height / 2}]
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    set overlap [expr {min($row_x1, $x1) - max($row_x0, $x0)}]
    if {$y >= $y0 && $y < $y1 && $overlap > 0} {
      dict set region_rows $name [expr {[dict get $region_rows $name] + $overlap * $height}]
    }
  }
}

# CELL AREA
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [region_of $regions $x $y]
  if {$name eq ""} {
    incr outside
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set region_area $name [expr {[dict get $region_area $name] + $area}]
  dict incr region_count $name
}
if {$unplaced || $outside} {
  flow_fail regions [list "$unplaced cells are not placed, $outside lie outside the die"]
}

# REPORT
set findings {}
set lines [list [format "%-12s %8s %12s %12s %7s" region cells "cell um2" "row um2" "util %"]]
dict for {name box} $regions {
  set rows [dict get $region_rows $name]
  if {$rows <= 0} {
    lappend findings "$name has no rows"
    continue
  }
  lappend lines [format "%-12s %8d %12.1f %12.1f %7.1f" $name [dict get $region_count $name] \
    [dict get $region_area $name] $rows [expr {100.0 * [dict get $region_area $name] / $rows}]]
}
if {[llength $findings]} {
  flow_fail regions $findings
}
foreach line $lines {
  puts "FLOW INFO regions: $line"
}
if {[info exists reports]} {
  set summary [open $reports/3_place_regions.txt w]
  puts $summary [join $lines "\n"]
  close $summary
}
