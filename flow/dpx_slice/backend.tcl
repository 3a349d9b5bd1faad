# CLOCK TREE
# LVT buffers on the trunk layers keep the clock slew under 60 ps at SS.
set sram_clock_pin clk
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_slew_target 50         ;# placement estimate, below the 60 ps limit for the routed wires
set clock_split_width 30

# TIMING REPAIR
# The hold margin covers the 4 to 6 ps that flat timing at the top loses
# against the slice alone.
set slew_margin 10
set cap_margin 10
set setup_margin 5
set hold_margin 10
set hold_buffer_percent 20

# The delay cells are barred with the other weak cells, and freed only for
# hold repair, where one gives the delay of three or four small buffers.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# CLOCK CHECK
set clock_slew_limit 60
set clock_trunk_share 90
