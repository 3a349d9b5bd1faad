# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# power pins, which the top meets with its M7 straps.
# The M5 pairs are 2.7 um apart, half the M6 pitch, so that no cell sits
# more than 1.35 um of rail from an M2-M5 via and a cluster of clock gates
# or tree buffers shares its current among more vias.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ROW END STRAPS
# A row cut by a macro halo is fed from one side only, and its end cells can
# lie nearly a whole strap pitch of 18 nm rail from the nearest M2-M5 via.
# A clock buffer at such an end set the slice's worst static drop, so every
# row end without a regular pair close by gets an M5 pair of its own.
set block [ord::get_db_block]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pair_clearance 0.3
set end_inset 0.1
set regular_pairs {}
for {set pair [expr {$core_west + $strap_offset - $strap_width / 2}]} {$pair < $core_east} {set pair [expr {$pair + $strap_pitch}]} {
  lappend regular_pairs $pair
}

set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list west [ord::dbu_to_microns [$box xMin]]] [list east [ord::dbu_to_microns [$box xMax]]]
}

set end_pairs {}
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end side edge
  set step [expr {$side eq "west" ? 1 : -1}]
  set near [expr {$edge + $step * $end_inset}]
  set fed 0
  set order [expr {$side eq "west" ? "increasing" : "decreasing"}]
  foreach regular [lsort -real -$order $regular_pairs] {
    set inner [expr {$side eq "west" ? $regular : $regular + $pair_width}]
    set outer [expr {$side eq "west" ? $regular + $pair_width : $regular}]
    if {$step * ($inner - $near) < $pair_width + $pair_clearance && $step * ($outer - $edge) > -$pair_clearance} {
      if {$step * ($inner - $edge) >= 0} {
        set fed 1
      } else {
        set near [expr {$outer + $step * $pair_clearance}]
      }
    }
  }
  if {$fed} {
    continue
  }
  set west [expr {$side eq "west" ? $near : $near - $pair_width}]
  if {[lsearch -real -sorted -exact $end_pairs $west] < 0} {
    set end_pairs [lsort -real [concat $end_pairs $west]]
  }
}
foreach west $end_pairs {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$west + $strap_width / 2 - $core_west}] -number_of_straps 1
}
puts "FLOW INFO pdn: [llength $end_pairs] M5 pairs at row ends"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supplies are M4 stripes across the whole macro, so the M5 straps
# that pass over it are joined to them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $payload_master $header_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
