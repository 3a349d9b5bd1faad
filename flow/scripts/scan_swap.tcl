# SCAN TWINS
# Each DFFHQNxN becomes SDFHxN of the same Vt. Both store D and drive QN, so
# the function holds with SE low. odb cannot swap masters of a different pin
# count, so the flop is rebuilt under its own name. SI takes the D net until
# the chains are stitched, which keeps the shift path free of constants.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set refused {}

foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$flop getName]
  set clock_net [[$flop findITerm CLK] getNet]
  set data_net [[$flop findITerm D] getNet]
  set output_net [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SI] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  incr swapped
}

# NO PLAIN STATE LEFT
foreach register [all_registers -cells] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]]} {
    continue
  }
  lappend refused "[get_full_name $register] ([$master getName]) has no scan twin"
}
if {[llength $refused]} {
  flow_fail scan_swap $refused
}
puts "FLOW PASS scan_swap: $swapped flops now SDFH, no other state element"
