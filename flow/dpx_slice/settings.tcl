# OUTLINE
# Width is a multiple of 0.432 um (site and M5 pitch), height of 2.16 um
# (row and M4 pitch), so rows, tracks and the macro pins line up.
set die_width 242.352
set die_height 149.04
set core_margin 1.08               ;# keeps the outer rails and their vias inside the die

# MACRO ROW
set payload_master fakeram_256x128
set header_master fakeram7_64x256
set bank_channel 24.84           ;# between the pin edges of a payload pair
set macro_halo 2.16              ;# rows cut on every side of a macro
set header_pin_keepout 2.16      ;# rows cut beyond the halo on the header pin edges
set macro_orients {R0 MY}

# PIN EDGES
# The first pattern that matches a port gives its edge.
set pin_edges {
  top {ing_*}
  bottom {egr_* rin0_* rin1_* ret_* cmd_* enq_* buf_* crd_* evt_* clk rst_n scan_*}
}

# ROUTING
# Signal and clock layers come from the grade's layer settings.
set power_pin_layer M6
set pin_layers {M5 M3}

# CELLS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* SDFL* ICG*}

# PLACEMENT AND SCAN
set place_density 0.60
set scan_band_height 10.8
set scan_enable_buffer BUFx4_ASAP7_75t_L
array set scan_enable_fanout {leaf 32 branch 16}
set scan_chains {0 clk 1 clk 2 clk 3 clk}

# TARGETS
set utilization_target 52.0
set utilization_tolerance 3.0
set utilization_placed_max 62.0
