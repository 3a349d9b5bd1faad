# CLOCK TREE
# LVT buffers on the trunk layers keep the clock slew under 60 ps at SS.
set sram_clock_pin clk
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 10
set cts_cluster_diameter 30
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_gate_master ICGx2_ASAP7_75t_L
set gate_copy_fanout 8            ;# flops that one copy of a clock gate drives
set gate_copy_span 12.0           ;# um across the flops of one copy
set enable_buffer BUFx6f_ASAP7_75t_L
set enable_fanout 6              ;# gate copies or enable buffers that one enable buffer drives
set register_leaf_buffer BUFx4_ASAP7_75t_L
set clock_pin_slew 50.0           ;# ps at SS on placement estimates, below the 60 ps limit for the routed wires

# TIMING REPAIR
# The repairs read placement estimates, while the extracted wires of R8 read
# up to 1.36 times their slew (95th percentile), so the slew margin aims at
# 63 ps. The hold margin covers the 4 to 6 ps that flat timing at the top
# loses against the slice alone.
set slew_margin 30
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
