# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate, some 13,000 pins in a
# slice. The resizer spends most of an hour on a net of that size, inside
# timing-driven placement too, because every later repair reduces its
# parasitics again. So the loads are split here, before placement, into
# groups in name order, which keeps the bits of one register together: a
# buffer for each leaf group and one for each group of leaf buffers. The
# placer then puts each buffer among its loads.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]

proc drive_groups {block inputs size level master} {
  set buffer_inputs {}
  for {set first 0} {$first < [llength $inputs]} {incr first $size} {
    set name "scan_enable_${level}_[llength $buffer_inputs]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $size - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend buffer_inputs [$buffer findITerm A]
  }
  return $buffer_inputs
}

set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list [[$iterm getInst] getName] $iterm]
  }
}
set loads [lmap load [lsort -dictionary -index 0 $loads] {lindex $load 1}]
set leaf_inputs [drive_groups $block $loads $scan_enable_fanout(leaf) leaf $buffer_master]
set branch_inputs [drive_groups $block $leaf_inputs $scan_enable_fanout(branch) branch $buffer_master]
foreach iterm $branch_inputs {
  $iterm connect $enable_net
}
puts "FLOW INFO scan_enable_tree: [llength $loads] loads, [llength $leaf_inputs] leaf and [llength $branch_inputs] branch buffers"
