read_db $::env(FLOW_CHECK_SOURCE)
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# MACRO IN MX
set flipped [lindex $macros 0]
set origin [$flipped getLocation]
$flipped setPlacementStatus PLACED
$flipped setOrient MX
$flipped setLocation {*}$origin
$flipped setPlacementStatus FIRM

# INGRESS PIN ON THE WEST EDGE
set pin [lindex [[$block findBTerm ing_valid] getBPins] 0]
$pin setPlacementStatus PLACED
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 1000 200 1024

# BUFFER INSIDE A KEEP-OUT
# One micron west of a macro, well inside its 2.16 um halo.
set target [[lindex $macros end] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$target xMin] - 1000 - [[$inst getMaster] getWidth]}] [$target yMin]
    break
  }
}

# SCAN CHAIN CUT
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100} {
    set si [$inst findITerm SI]
    set data_net [[$inst findITerm D] getNet]
    $si disconnect
    $si connect $data_net
    break
  }
}

write_db $::env(FLOW_CHECK_DB)
