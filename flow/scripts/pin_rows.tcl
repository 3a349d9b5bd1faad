proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      flow_fail pins [list "no port matches $pattern"]
    }
    lappend names {*}$matched
  }
  return $names
}

proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return [port_names {*}$names]
}

# Spans of the supply straps on one routing layer, in microns along the edge
# that the layer runs away from.
proc strap_spans {layer_name} {
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          if {$vertical} {
            lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
          } else {
            lappend spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
          }
        }
      }
    }
  }
  return $spans
}

proc strap_free {position layer straps} {
  global strap_keepout
  foreach span [dict get $straps $layer] {
    if {$position > [lindex $span 0] - $strap_keepout && $position < [lindex $span 1] + $strap_keepout} {
      return 0
    }
  }
  return 1
}

# PIN ROW
# Places the ports of one interface in list order and at an even pitch along
# part of an edge, from and to as fractions of its length. Pins alternate
# between the two layers of that edge, and an upper-layer pin that would start
# under a strap of that layer moves to the lower one, so every pin can leave
# the edge straight.
proc pin_row {edge from to names} {
  global die_width die_height pin_layers pin_layers_side pin_sizes
  set across [expr {$edge in {top bottom}}]
  set layers [expr {$across ? $pin_layers : $pin_layers_side}]
  set straps [dict create]
  foreach layer $layers {
    dict set straps $layer [strap_spans $layer]
  }
  set length [expr {$across ? $die_width : $die_height}]
  set start [expr {$from * $length}]
  set pitch [expr {($to - $from) * $length / [llength $names]}]
  set index 0
  suppress_message PPL 70
  foreach name $names {
    set position [expr {$start + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % 2}]]
    if {![strap_free $position $layer $straps]} {
      set layer [lindex $layers [expr {1 - $index % 2}]]
    }
    switch $edge {
      top {set location [list $position $die_height]}
      bottom {set location [list $position 0.0]}
      left {set location [list 0.0 $position]}
      right {set location [list $die_width $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
    incr index
  }
  return $pitch
}
