# GLOBAL ROUTE
# Usage is under half of the resources, and the overflow sits at the SRAM pin
# edges, where demand runs one or two tracks over capacity per gcell. The
# stock 0.25 left 3,584 overflows after three iterations and 0.15 left 1,181.
# Fifty rip-up iterations at 0.15 brought 470 overflows down to 66 but
# detoured clock leaves and short paths so far that hold read -848 ps against
# -73 ps after three. The overflow is one or two tracks in a gcell whose
# derated capacity is 15 to 23% below its tracks, so the adjustment drops to
# 0.10 and the rip-up stays short.
set grt_adjustment 0.10
set grt_congestion_iterations 10

# DETAILED ROUTE
set droute_end_iteration 64

# FILL
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
