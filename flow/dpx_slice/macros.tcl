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

puts [format "FLOW INFO macros: bank channels %.3f um, crossbar channel %.3f um" $bank_channel $crossbar_channel]
