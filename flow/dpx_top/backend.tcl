# CLOCK TREE
# LVT buffers, with wires estimated on the trunk layers (kit settings).
set sram_clock_pin clk
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set slice_chain_buffer BUFx16f_ASAP7_75t_L
set slice_chain_step 70.0         ;# um between the repeaters of a slice's clock chain
set clock_gate_master ICGx2_ASAP7_75t_L
set gate_direct_fanout 8          ;# flops that a clock gate drives without a tree
set gate_net_limit 1              ;# clock gates or gate buffers added to one tree net
set gate_reach 40.0               ;# um from a clock gate to a tree net that it may move to
set gate_buffer_reach 80.0        ;# um from a gate buffer to a tree net that it may hang from
set gate_tolerance 10.0           ;# ps from its target at which a gate stays
set leaf_gate_limit 2             ;# gates that a leaf keeps
set gate_buffer BUFx16f_ASAP7_75t_L
set gate_buffer_delay 35.0        ;# ps at SS, first guess
set gate_group_span 20.0          ;# um tile of the gates that share a buffer
set gate_group_window 20.0        ;# ps between the targets of gates that share a buffer
set gate_group_size 6
set clock_pin_slew 55.0           ;# ps at SS, 5 ps inside the clock transition limit
set clock_net_reach 45.0          ;# um from a clock buffer to its farthest load before a repeater

# TIMING REPAIR
# The hold margin covers the fakeram inputs and the 4 to 6 ps that flat
# timing loses against each level alone.
set slew_margin 10
set cap_margin 10
set setup_margin 5
set hold_margin 15
set hold_buffer_percent 20

# The delay cells are barred with the other weak cells, and freed only for
# hold repair, where one gives the delay of three or four small buffers.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_repair_passes 4

# CLOCK CHECK
set clock_slew_limit 60
set clock_trunk_share 90

# GLOBAL ROUTE
set grt_adjustment 0.20
set grt_macro_extension 2
set grt_critical_percent 10
set grt_iterations 30             ;# each takes about two minutes at this size

# DETAILED ROUTE
set droute_end_iteration 64

# FILL
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
