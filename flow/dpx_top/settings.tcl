# OUTLINE
# Slice origins lie on the 0.144 um grid, so that the slices' M3 and M5 pins
# meet the top's tracks. West end 21.6 um, four slices of 242.352 um at a
# pitch of 252.72 um (10.368 um channels), east end 57.456 um. The band
# under the slices is 65.664 um high. Above the slices a strip of 6.696 um
# holds twelve rows for the buffers of the ingress ports, clear of the
# slices' keep-out.
set die_width 1079.568
set die_height 221.4
set core_margin 1.08               ;# keeps the outer rails and their vias inside the die
set slice_master dpx_slice
set slice_width 242.352
set slice_height 149.04
set slice_origin_x 21.6
set slice_origin_y 65.664
set slice_pitch 252.72

# BAND MACROS
# Each slice's link RAM and free list face each other across the walk
# engine, against the band's south edge. A pair blocks M1 to M4 over 42 of
# the band's 65.7 um, so only M6 crosses it there. Between x = 125 and
# 925 um, 1,500 to 2,200 nets cross the band, and a pair anywhere in that
# span overflows the route, so the pairs stand at the band's two ends:
# slices 0 and 1 at the west end, slices 2 and 3 at the east end. Each
# fraction is of the slice width from that slice's origin.
set band_master fakeram7_256x32
set walk_channel 17.28             ;# between the pin edges of a pair, before snapping
set band_pair_centers {0.08 -0.80 1.99 1.115}
set macro_halo 2.16
set macro_orients {R0 MY}

# PIN EDGES
# The first pattern that matches a port gives its edge.
set pin_edges {
  top {ing*}
  bottom {egr* clk}
  right {tm*}
  left {s_axi_* axi_clk rst_n axi_rst_n scan_*}
}
set pin_layers {M5 M3}
set pin_layers_side {M4 M6}
set pin_sizes {M3 {0.018 0.2} M5 {0.024 0.2} M4 {0.2 0.024} M6 {0.2 0.032}}
set strap_keepout 0.1

# ROUTING AND SUPPLY
# Signal and clock layers come from the grade's layer settings.
set power_pin_layer M9
set m5_strap_pitch 5.4
set m5_strap_offset 0.3            ;# from the core's west edge
set long_net_length 100.0          ;# the band's lanes, commands and buses, reported by layer

# CELLS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* SDFL* ICG*}

# PLACEMENT AND SCAN
# Chains 0 to 15 pass through the slices and take clk flops of the top on
# both sides of the slice. Chains 16 to 18 take the other clk flops and
# chain 19 the axi_clk flops. No chain may end on the first stage of a
# synchronizer.
set place_density 0.45             ;# leaves room for the tree and hold buffers that land among u_config
set section_density 0.50           ;# of the strips that hold the slice pin registers
set place_route_fanout 5000        ;# leaves only the unbuffered clock out of the placement's global route
set scan_band_height 10.8          ;# of the clock-path order after the tree
set scan_column_width 10.0
set scan_slice_length 3170         ;# flops of each slice chain, which count toward the top chain's length
set scan_enable_buffer BUFx4_ASAP7_75t_L
array set scan_enable_fanout {leaf 32 branch 16}
set scan_chains {
  0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 clk 12 clk 13 clk 14 clk 15 clk
  16 clk 17 clk 18 clk 19 axi_clk
}
set scan_tail_excluded {*_sync*first*}

# TARGETS
set channel_max 12.0
