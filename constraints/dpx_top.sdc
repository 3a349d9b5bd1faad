# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set sdc_mode $::sdc_mode
} else {
  set sdc_mode func
}
switch -- $sdc_mode {
  func    { set core_period 941; set axi_period 1882 }
  shift   { set core_period 5000; set axi_period 5000 }
  default { error "dpx_top.sdc: unknown mode $sdc_mode" }
}

# CLOCKS
# axi_clk is clk divided by two outside the block, with its rising edges on
# every other rising edge of clk. Both come in on their own pins at phase zero
# and are timed together, so paths between them are ordinary synchronous paths.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
if {$sdc_mode eq "shift"} {
  # Shift mode holds scan_en high, which selects every flop's scan input and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode holds scan_en low, so the scan muxes and the clock gates' test enables are idle.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# The hand-off views are written without drivers, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# GRADE
if {[info exists ::env(GRADE_TCL)]} {
  source $::env(GRADE_TCL)
} else {
  source build/kit/grade.tcl
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# North ingress
set ingress_inputs [get_ports -filter "direction == input" ing*]
set ingress_outputs [get_ports -filter "direction == output" ing*]
set_input_delay {*}$core_outside -max 375 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 375 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# South egress
set egress_inputs [get_ports -filter "direction == input" egr*]
set egress_outputs [get_ports -filter "direction == output" egr*]
set_input_delay {*}$core_outside -max 425 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 425 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# East traffic-manager links
set link_inputs [get_ports -filter "direction == input" tm*]
set link_outputs [get_ports -filter "direction == output" tm*]
set_input_delay {*}$core_outside -max 515 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 515 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# West AXI4-Lite, on axi_clk
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# West scan chains, bits 0 to 18 on clk and bit 19 on axi_clk
if {$sdc_mode eq "shift"} {
  set scan_budget 2000
} else {
  set scan_budget 100
}
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$axi_outside -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[19]}]

# RESET PINS
# rst_n and axi_rst_n are asynchronous and feed only the first stages of their
# two-flop synchronizers. Each pin takes its clock at the ideal edge, without the
# reference pin of the other ports, whose latency would otherwise count against
# the wire bound below (rst_n missed it by 718 ps in shift mode on T11).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
# The wire from each reset pin to its first synchronizer stage is bounded to one
# core period in place of a setup check, because the reset edge is asynchronous.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# No hold check at the first stage, for the same reason; the second stage
# resolves a reset edge that lands in the first stage's window.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
