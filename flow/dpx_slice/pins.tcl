source $flow_dir/scripts/pin_rows.tcl
set pin_sizes {M5 {0.024 0.2} M3 {0.018 0.2}}
set pin_layers_side {M4 M6}
set strap_keepout 0.1

# NORTH EDGE
# The macro row is flush with the north core edge, so north pins stand only
# over the three channels between its macros: a pin above a macro would cross
# the row on the upper layers, which the macros' pins and the straps already
# crowd. The packet stream's low half enters over the bank 0 channel, the header
# vector over the crossbar channel and the high half over the bank 1 channel.
# Each row keeps the halo clear of the macro edges on both sides.
proc north_channels {} {
  global macro_halo die_width
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set channels {}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set from [expr {[lindex $spans [expr {$i - 1}] 1] + $macro_halo}]
    set to [expr {[lindex $spans $i 0] - $macro_halo}]
    if {$to - $from > 1.0} {
      lappend channels [list [expr {$from / $die_width}] [expr {$to / $die_width}]]
    }
  }
  if {[llength $channels] != 3} {
    flow_fail pins [list "north edge: expected 3 channels in the macro row, found [llength $channels]"]
  }
  return $channels
}
lassign [north_channels] bank0_channel crossbar_channel bank1_channel
puts [format "FLOW INFO pins: north channels %s" [list $bank0_channel $crossbar_channel $bank1_channel]]
pin_row top {*}$bank0_channel [concat [port_names ing_valid ing_ready ing_sop ing_eop ing_bytes*] \
  [bus_bits ing_data 0 127]]
pin_row top {*}$crossbar_channel [port_names ing_hv_valid ing_hv_ready ing_hv_strip* ing_hv_data*]
pin_row top {*}$bank1_channel [bus_bits ing_data 128 255]

# SOUTH EDGE
# The egress side lies west of the clock pin and the owner side east of it,
# with the buffer manager ports at the east end.
pin_row bottom 0.00 0.19 [port_names egr_*]
pin_row bottom 0.19 0.34 [port_names rin0_*]
pin_row bottom 0.34 0.49 [port_names rin1_*]
pin_row bottom 0.49 0.51 [port_names rst_n scan_en scan_in* clk scan_out*]
pin_row bottom 0.51 0.66 [port_names ret_*]
pin_row bottom 0.66 0.88 [port_names cmd_*]
pin_row bottom 0.88 1.00 [port_names crd_valid evt_* enq_* buf_*]
