source $flow_dir/scripts/pin_rows.tcl

# NORTH AND SOUTH EDGES
# Each port that joins a slice pin directly stands straight above or below
# it, on the same layer, so the port buffer sits on the straight line.
set block [ord::get_db_block]
set aligned 0
suppress_message PPL 70
for {set index 0} {$index < 4} {incr index} {
  set slice [$block findInst u_slice$index]
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    set edge [expr {[string match ing_* $pin] ? "top" : [string match egr_* $pin] ? "bottom" : ""}]
    if {$edge eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$edge eq "top" ? $die_height : 0.0}]
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
      flow_fail pins [list "u_slice$index/$pin reaches [llength $ports] ports"]
    }
    place_pin -pin_name [[lindex $ports 0] getName] -layer $layer -location [list $x $y] \
      -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
    incr aligned
  }
}
puts "FLOW INFO pins: $aligned ports aligned with slice pins"

# CLOCK
# The clock enters between egr1 and egr2, in the channel between slices 1
# and 2, where the spine along the band starts.
set clock_x [expr {$slice_origin_x + $slice_pitch + $slice_width + ($slice_pitch - $slice_width) / 2}]
set clock_x [expr {round(($clock_x - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.0] -pin_size [dict get $pin_sizes M5] -force_to_die_boundary

# EAST EDGE
# The traffic-manager links in port-group order from the north.
pin_row right 0.76 0.99 [port_names tm0_*]
pin_row right 0.51 0.74 [port_names tm1_*]
pin_row right 0.26 0.49 [port_names tm2_*]
pin_row right 0.01 0.24 [port_names tm3_*]

# WEST EDGE
pin_row left 0.55 0.95 [port_names s_axi_*]
pin_row left 0.45 0.55 [port_names axi_clk axi_rst_n rst_n]
pin_row left 0.05 0.45 [port_names scan_en scan_in* scan_out*]
