# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set sdc_mode $::sdc_mode
} else {
  set sdc_mode func
}
switch -- $sdc_mode {
  func    { set core_period 941 }
  shift   { set core_period 5000 }
  default { error "dpx_slice.sdc: unknown mode $sdc_mode" }
}

# CLOCK
create_clock -name clk -period $core_period [get_ports clk]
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
set outside [at_mean_arrival clk]

# North ingress
# The top's 375 ps plus 75 ps for the top's buffers between its pin and ours.
set ingress_inputs [get_ports {ing_valid ing_data ing_sop ing_eop ing_bytes ing_hv_valid ing_hv_data ing_hv_strip}]
set ingress_outputs [get_ports {ing_ready ing_hv_ready}]
set_input_delay {*}$outside -max 450 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 450 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# South egress
# The top's 425 ps plus the same 75 ps.
set egress_inputs [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_data egr_sop egr_eop egr_bytes}]
set_input_delay {*}$outside -max 500 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 500 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Band
# Every band path outside the slice starts or ends at a top register nearby,
# so the top gets 620 ps and the slice keeps enough for its port buffer and
# pin register.
set band_inputs [get_ports {rst_n enq_credit buf_alloc_valid buf_alloc_pair buf_ptr_valid buf_ptr_pair buf_ptr_bank
  cmd_* rin0_* rin1_*}]
set band_outputs [get_ports {enq_valid enq_slot enq_pair enq_bank enq_length enq_strip enq_error buf_alloc_credit
  buf_link_* buf_rel_* buf_ptr_credit ret_* crd_valid evt_egress evt_drop}]
set_input_delay {*}$outside -max 620 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_output_delay {*}$outside -max 620 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# Scan chains
# The top's scan budget plus 400 ps of wire from the west edge.
if {$sdc_mode eq "shift"} {
  set scan_budget 2400
} else {
  set scan_budget 500
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
