# MACRO QUERY
# Payload macros by bank and half, header macros by half. The low half of
# each pair is placed west.
set block [ord::get_db_block]
proc find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    flow_fail macros [list "$master matching $pattern: found [llength $found]"]
  }
  return [lindex $found 0]
}
set payload [list \
  [find_macro $block $payload_master *bank0_low*] [find_macro $block $payload_master *bank0_high*] \
  [find_macro $block $payload_master *bank1_low*] [find_macro $block $payload_master *bank1_high*]]
set header [list [find_macro $block $header_master *header*low*] [find_macro $block $header_master *header*high*]]

# ROW ALONG THE NORTH EDGE
# West to east: bank 0 pair, header pair, bank 1 pair. MY puts the pins on
# the east edge. Each pair faces its own channel and the backs abut, so the
# outer backs sit on the west and east core edges.
set payload_master_db [[ord::get_db] findMaster $payload_master]
set header_master_db [[ord::get_db] findMaster $header_master]
set payload_width [ord::dbu_to_microns [$payload_master_db getWidth]]
set payload_height [ord::dbu_to_microns [$payload_master_db getHeight]]
set header_width [ord::dbu_to_microns [$header_master_db getWidth]]
set header_height [ord::dbu_to_microns [$header_master_db getHeight]]

# The row is flush with the core, and each macro sits on a multiple of
# 0.048 um so that its pins stay on the M4 tracks.
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set north [ord::dbu_to_microns [$core yMax]]
proc track_floor {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

set pair_width [expr {2 * $payload_width + $bank_channel}]
set header_west_x [expr {$west + $pair_width}]
set header_east_x [expr {$east - $pair_width - $header_width}]
set crossbar_channel [expr {$header_east_x - $header_west_x - $header_width}]
set payload_y [track_floor [expr {$north - $payload_height}]]
set header_y [track_floor [expr {$north - $header_height}]]

place_macro -macro_name [lindex $payload 0] -location [list $west $payload_y] -orientation MY
place_macro -macro_name [lindex $payload 1] -location [list [expr {$west + $payload_width + $bank_channel}] $payload_y] -orientation R0
place_macro -macro_name [lindex $header 0] -location [list $header_west_x $header_y] -orientation MY
place_macro -macro_name [lindex $header 1] -location [list $header_east_x $header_y] -orientation R0
place_macro -macro_name [lindex $payload 2] -location [list [expr {$east - $pair_width}] $payload_y] -orientation MY
place_macro -macro_name [lindex $payload 3] -location [list [expr {$east - $payload_width}] $payload_y] -orientation R0

# HEADER PIN EDGES
# Each header macro brings 523 pins out on one 46.8 um edge, and the repair
# buffers fill the rows next to the halo. The rows are cut for a further
# strip beyond the halo, from the macro's south halo up, so that the pins
# can turn into the channel on M2 and M3. A placement blockage would not do,
# because the detailed placer counts the row-end caps inside it as off-row.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepout [expr {round($header_pin_keepout / [ord::dbu_to_microns $site_width]) * $site_width}]
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $header {
  set box [[$block findInst $macro] getBBox]
  if {[[$block findInst $macro] getOrient] eq "MY"} {
    set cut_from [expr {[$box xMax] + $halo}]
    set cut_to [expr {$cut_from + $keepout}]
  } else {
    set cut_to [expr {[$box xMin] - $halo}]
    set cut_from [expr {$cut_to - $keepout}]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] - $halo || [$row_box xMax] <= $cut_from || [$row_box xMin] >= $cut_to} {
      continue
    }
    lassign [$row getOrigin] row_x row_y
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    set west_sites [expr {($cut_from - $row_x) / $spacing}]
    set east_start [expr {($cut_to - $row_x + $spacing - 1) / $spacing}]
    set args [list [$row getSite] [$row getOrient] [$row getDirection]]
    set name [$row getName]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west [lindex $args 0] $row_x $row_y [lindex $args 1] [lindex $args 2] $west_sites $spacing
    }
    if {$sites - $east_start > 0} {
      odb::dbRow_create $block ${name}_east [lindex $args 0] [expr {$row_x + $east_start * $spacing}] $row_y \
        [lindex $args 1] [lindex $args 2] [expr {$sites - $east_start}] $spacing
    }
  }
}

puts [format "FLOW INFO macros: bank channels %.3f um, crossbar channel %.3f um, header pin rows cut %.2f um beyond the halo" \
  $bank_channel $crossbar_channel [ord::dbu_to_microns $keepout]]
