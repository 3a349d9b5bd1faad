source $flow_dir/scripts/pin_rows.tcl
set pin_sizes {M5 {0.024 0.2} M3 {0.018 0.2}}
set pin_layers_side {M4 M6}
set strap_keepout 0.1

# NORTH EDGE
# The header vector runs above the header macros. The packet stream is split
# over the two payload pairs, its low half above bank 0.
pin_row top 0.00 0.20 [concat [port_names ing_valid ing_ready ing_sop ing_eop ing_bytes*] \
  [bus_bits ing_data 0 127]]
pin_row top 0.20 0.80 [port_names ing_hv_valid ing_hv_ready ing_hv_strip* ing_hv_data*]
pin_row top 0.80 1.00 [bus_bits ing_data 128 255]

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
