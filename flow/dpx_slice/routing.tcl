# GLOBAL ROUTE
# At 0.10 the global route of G5 was clean, but detailed routing found far
# fewer tracks than it had promised and stopped at 119,288 violations after
# two iterations. With the shift paths and hold repair no longer adding some
# 16,000 buffers, the adjustment goes back to 0.15.
set grt_adjustment 0.15
set grt_congestion_iterations 15

# DETAILED ROUTE
set droute_end_iteration 64

# FILL
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
