Runs
====

Each row is one flow run that decided something. Slack is at SS with the
end-of-life derates, with ideal clocks before the clock tree. The SRAM timing rests on typical-only
views scaled by the measured SS/TT ratio, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Utilization
     - Record
   * - P1
     - ``dpx_slice``
     - global and detailed placement
     - -114.0
     - -386.1
     - -9.8
     - not run
     - not run
     - 71,075
     - 55.1%
     - slice_place_p1.rst
   * - P2
     - ``dpx_slice``
     - global and detailed placement
     - -45.0
     - -126.7
     - -9.6
     - not run
     - not run
     - 73,410
     - 55.5%
     - slice_place_p2.rst
   * - T1
     - ``dpx_top``
     - global and detailed placement
     - -1,498.2
     - -2,547,681
     - -16.4
     - not run
     - not run
     - 132,382
     - 69.5%
     - top_place_t1.rst
   * - T2
     - ``dpx_top``
     - global and detailed placement
     - -3,134.9
     - -2,362,966
     - -12.9
     - not run
     - not run
     - 129,849
     - 69.4%
     - top_place_t1.rst
   * - C1
     - ``dpx_slice``
     - clock tree, hold repair; legalization failed
     - -10.6
     - not read
     - -137.7
     - not run
     - not run
     - not read
     - not read
     - slice_cts_c7.rst
   * - C7
     - ``dpx_slice``
     - clock tree, setup and hold repair
     - -16.3
     - -104.9
     - -59.4
     - not run
     - not run
     - 94,098
     - 60.8%
     - slice_cts_c7.rst
   * - G2
     - ``dpx_slice``
     - global route of C7
     - -980
     - -419,000
     - -796
     - 329
     - not run
     - 94,098
     - 60.8%
     - slice_cts_c7.rst
   * - P3
     - ``dpx_slice``
     - global and detailed placement, north pins over the channels
     - -16.5
     - -117.4
     - -9.7
     - not run
     - not run
     - 73,122
     - 55.5%
     - slice_grt_g5.rst
   * - C8
     - ``dpx_slice``
     - clock tree, setup and hold repair
     - -51.3
     - -161.4
     - -39.9
     - not run
     - not run
     - 93,815
     - 60.7%
     - slice_grt_g5.rst
   * - G3
     - ``dpx_slice``
     - global route of C8, adjustment 0.15, 50 iterations; stopped in repair
     - -598.5
     - -199,343
     - -847.9
     - 66
     - not run
     - 93,815
     - 60.7%
     - slice_grt_g5.rst
   * - G4
     - ``dpx_slice``
     - global route of C8, adjustment 0.10, 10 iterations; repair failed (GRT-0232)
     - -243.9
     - -39,541
     - -136.0
     - 22
     - not run
     - 93,815
     - 60.7%
     - slice_grt_g5.rst
   * - G5
     - ``dpx_slice``
     - global route of C8 and repair on placement estimates
     - -702.8
     - -301,211
     - -237.2
     - 0
     - not run
     - 100,562
     - 62.1%
     - slice_grt_g5.rst
   * - R1
     - ``dpx_slice``
     - detailed route of G5; stopped after two iterations
     - not read
     - not read
     - not read
     - 0
     - 119,288
     - 100,562
     - 62.1%
     - slice_grt_g5.rst
   * - G6
     - ``dpx_slice``
     - trial: tree C9 without cloned leaves, global route and repair
     - -620.1
     - -358,224
     - -414.5
     - 0
     - not run
     - 99,894
     - 61.9%
     - slice_grt_g5.rst
   * - T3
     - ``dpx_top``
     - global and detailed placement on the P3 views
     - -2,877.5
     - -1,353,316
     - -17.9
     - 2,770
     - not run
     - 126,752
     - 69.5%
     - top_place_t3.rst
   * - C10
     - ``dpx_slice``
     - clock tree with the scan chains reordered by clock path, hold repair with HB cells
     - -43.0
     - -522.3
     - -15.2
     - not run
     - not run
     - 81,703
     - 58.6%
     - slice_route_r2.rst
   * - G7
     - ``dpx_slice``
     - global route of C10 at 0.15 and repair
     - -903.6
     - -303,479
     - -316.7
     - 0
     - not run
     - 81,907
     - 58.7%
     - slice_route_r2.rst
   * - T4
     - ``dpx_top``
     - global and detailed placement of commit c43803a (TM-link outputs registered) on the P3 views
     - -1,034.7
     - -770,624
     - -16.5
     - 4,578
     - not run
     - 125,832
     - 69.5%
     - top_place_t4.rst
   * - T5
     - ``dpx_top``
     - trial: router fenced into the band's east end and the east end; detailed placement failed (DPL-0036)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - top_place_t4.rst
   * - T6
     - ``dpx_top``
     - trial on commit cdb9d8e: router fenced into the band's east end; legalization stopped after an hour
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - top_place_t4.rst
   * - R2
     - ``dpx_slice``
     - detailed route of G7, stopped in its fourth iteration
     - not read
     - not read
     - not read
     - 
     - 30,746 after three iterations
     - 81,907
     - 58.7%
     - slice_route_r2.rst
   * - R3
     - ``dpx_slice``
     - detailed route of G7 ended after three iterations (DROUTE_END_ITER=2)
     - not read
     - not read
     - not read
     - 
     - 30,746 (24,946 in the DRC report)
     - 81,907
     - 58.7%
     - slice_route_r2.rst
   * - P5
     - ``dpx_slice``
     - routability-driven global placement (adjustment 0.25 in the placer), repair, detailed placement
     - -34.6
     - -514.3
     - -8.4
     - not run
     - not run
     - 74,101
     - 55.9%
     - slice_route_r4.rst
   * - C12
     - ``dpx_slice``
     - clock tree of P5, hold repair with HB cells, then a second pass with plain buffers
     - -21.6
     - -283.7
     - -5.0
     - not run
     - not run
     - 83,886
     - 59.2%
     - slice_route_r4.rst
   * - G8
     - ``dpx_slice``
     - global route of C12 at 0.15 and repair
     - -483.8
     - -90,818
     - -134.2
     - 0
     - not run
     - 84,153
     - 59.3%
     - slice_route_r4.rst
   * - R4
     - ``dpx_slice``
     - detailed route of G8 ended after three iterations (DROUTE_END_ITER=2), fill, GDS, views, sign-off run; slack extracted
     - -540.2
     - -102,849
     - -131.3
     - 
     - 20,999
     - 84,153
     - 59.3%
     - slice_route_r4.rst
   * - T7
     - ``dpx_top``
     - placement of commit cdb9d8e on the R3 views, then its clock tree; global route stopped
     - -785.0
     - -1,041,619
     - -15.2
     - 
     - not run
     - 125,699
     - 69.5%
     - top_cts_t7.rst
   * - T8
     - ``dpx_top``
     - placement of commit 6ae9866 with setup repair, on the R3 views
     - -555.0
     - -480,711
     - -14.1
     - 5,222
     - not run
     - 126,962
     - 69.7%
     - top_cts_t7.rst
   * - T8, tree
     - ``dpx_top``
     - clock tree of T8 with the axi_clk and slice clock-pin chains, hold repair (commit 9e9d23c)
     - -2,773.0
     - -1,244,951
     - -128.6
     - not run
     - not run
     - 144,263
     - 70.2%
     - top_cts_t7.rst
   * - P6
     - ``dpx_slice``
     - placement of commit fb711e9 (splitter registers removed), flow as P5
     - -44.0
     - -619.6
     - -9.8
     - not run
     - not run
     - 74,417
     - 56.0%
     - slice_route_r4.rst
   * - C13
     - ``dpx_slice``
     - clock tree of P6
     - -114.7
     - -1,051.6
     - 8.3
     - not run
     - not run
     - 86,368
     - 60.0%
     - slice_route_r4.rst
   * - G9
     - ``dpx_slice``
     - global route of C13 at 0.15 and repair
     - -564.4
     - -174,181
     - -299.3
     - 0 (28 before repair)
     - not run
     - 86,577
     - 60.0%
     - slice_route_r4.rst
   * - S2
     - ``dpx_slice``
     - probe: outline 259.2 x 164.16 um, RTL fb711e9, through global route and repair
     - -283.2
     - -25,588
     - -2.8
     - 0
     - not run
     - 84,039
     - 50.2%
     - slice_route_r4.rst
   * - P7
     - ``dpx_slice``
     - placement of commit fb711e9 with the synthesis buffers removed first (flow change not kept)
     - -318.7
     - -74,649
     - -16.0
     - not run
     - not run
     - 65,276
     - 54.3%
     - slice_place_p7.rst
   * - C14
     - ``dpx_slice``
     - clock tree of P7
     - -269.8
     - -83,800
     - 7.5
     - not run
     - not run
     - not read
     - not read
     - slice_place_p7.rst
   * - G10
     - ``dpx_slice``
     - first global route of C14, before repair; stopped
     - -730.6
     - -347,132
     - -182.1
     - not read
     - not run
     - 76,092
     - 58.0%
     - slice_place_p7.rst
   * - T9
     - ``dpx_top``
     - first global route of T8's tree, overflow allowed: stopped after five rounds of ten iterations, then a three-iteration route (commit f3e9490) stopped in its repair
     - -1,163.7
     - -2,183,874
     - -211.9
     - 535,016 (three iterations)
     - not run
     - 144,263
     - 70.2%
     - top_grt_t9.rst
   * - R5
     - ``dpx_slice``
     - detailed route of G9 (RTL fb711e9) ended after three iterations, extracted; outside the stamps, no GDS
     - -675.3
     - -229,265
     - -274.7
     - 
     - 27,629, and 2 nets without wires
     - 86,577
     - 60.0%
     - slice_route_r5.rst
   * - T10
     - ``dpx_top``
     - floorplan and placement of commit c8b9f49 (scan chains through top flops, new grid) on RTL 6ae9866 and the R4 views
     - -528.1
     - -513,891
     - -11.0
     - 5,604
     - not run
     - 127,228
     - 69.7%
     - top_place_t10.rst
   * - T10, tree
     - ``dpx_top``
     - clock tree of T10 and hold repair
     - -3,122.8
     - -1,211,077
     - -186.8
     - not run
     - not run
     - 140,212
     - 70.1%
     - top_place_t10.rst
   * - C15
     - ``dpx_slice``
     - clock tree of P6 again (scan reorder of 36194c6), the same figures as C13
     - -114.7
     - -1,051.6
     - 8.3
     - not run
     - not run
     - 86,368
     - 60.0%
     - slice_route_r6.rst
   * - G11
     - ``dpx_slice``
     - global route of C15 and repair; the two unguided nets replaced (d62cb54); overflow left after repair, then read as 0 from a missing report
     - -564.4
     - -174,603
     - -299.3
     - 207 first (router's table), left after repair
     - not run
     - 86,577
     - 60.0%
     - slice_route_r6.rst
   * - R6
     - ``dpx_slice``
     - detailed route of G11 (RTL fb711e9) ended after two iterations, extracted, GDS, views and a sign-off run
     - -656.1
     - -218,706
     - -278.6
     - 
     - 27,855, no net without wires
     - 86,577
     - 60.0%
     - slice_route_r6.rst
   * - T11, tree
     - ``dpx_top``
     - clock tree of T10's placement with the stitched scan order kept (d62cb54), hold repair
     - -361.9
     - -1,195,258
     - -186.9
     - not run
     - not run
     - 145,997
     - 70.4%
     - top_route_t11.rst
   * - T11
     - ``dpx_top``
     - global route of T11's tree, ten congestion iterations, overflow allowed, repair; the stage stopped on its overflow count after writing its database
     - -629.6
     - -2,462,697
     - -233.1
     - 326,369 first (router's table), left after repair
     - not run
     - 156,785
     - 70.9%
     - top_route_t11.rst
   * - P8
     - ``dpx_slice``
     - placement of the frozen RTL on the floorplan with 2.16 um more rows cut along the header macros' pin edges (53dcafd)
     - -37.5
     - -595.8
     - -8.6
     - not run
     - not run
     - 74,046
     - 55.8%
     - slice_route_r7.rst
   * - C16
     - ``dpx_slice``
     - clock tree of P8
     - -64.5
     - -2,889.4
     - 6.3
     - not run
     - not run
     - 84,422
     - 59.4%
     - slice_route_r7.rst
   * - G12
     - ``dpx_slice``
     - global route of C16 and repair
     - -322.4
     - -104,633.3
     - -79.4
     - 0 first (router's table), 0 after repair
     - not run
     - 84,797
     - 59.6%
     - slice_route_r7.rst
   * - R7
     - ``dpx_slice``
     - detailed route of G12 ended after two iterations, extracted, GDS, views and a sign-off run
     - -383.8
     - -156,495
     - -78.7
     - 
     - 25,615, no net without wires
     - 84,797
     - 59.6%
     - slice_route_r7.rst
   * - G13
     - ``dpx_slice``
     - global route of C16 with resistance-aware layer assignment, and repair
     - -52.5
     - -2,088.8
     - -22.4
     - 0 first (router's table), 0 after repair
     - not run
     - 84,797
     - 59.6%
     - slice_route_r8.rst
   * - R8
     - ``dpx_slice``
     - detailed route of G13 (ten iterations, 114 left), route repair, extracted, GDS, views and a sign-off run
     - -88.5
     - -14,847.3
     - -18.5
     - 
     - 0, no net without wires
     - 84,797
     - 59.6%
     - slice_route_r8.rst
   * - T12
     - ``dpx_top``
     - floorplan and placement of the top RTL of 876d97c (storage rework) on R7's slice views
     - -584.9
     - -465,255.6
     - -11.3
     - 2,759 / 2,718 (placement route, first / after repair)
     - not run
     - 99,401
     - 68.8%
     - top_place_t12.rst
   * - T12, tree
     - ``dpx_top``
     - clock tree of T12; its hold repair was ended by the kernel's OOM killer
     - -493.3
     - -1,073,258.9
     - -227.1
     - not run
     - not run
     - 102,613
     - 69.0%
     - top_place_t12.rst
   * - T13
     - ``dpx_top``
     - floorplan and placement of the top RTL of ce8ba52 (size check met) on R7's slice views
     - -675.2
     - -663,711.6
     - -21.4
     - 2,765 / 2,512 (placement route, first / after repair)
     - not run
     - 91,393
     - 68.6%
     - top_place_t12.rst
   * - R8, ECO
     - ``dpx_slice``
     - Vt swaps on R8's routed database (1,228 cells, no wire changed), extracted, GDS, views and a sign-off run
     - -64.7
     - -466.9
     - -15.9
     - 
     - 0, no net without wires
     - 84,797
     - 59.6%
     - slice_eco_r8.rst
   * - T14, tree
     - ``dpx_top``
     - clock tree of T13 with the slices on their own chains from the clk port, hold repair (16,409 buffers)
     - -673.5
     - -1,152,318.8
     - -156.3
     - not run
     - not run
     - 111,076
     - 69.6%
     - top_route_t14.rst
   * - T14
     - ``dpx_top``
     - global route of T14's tree, ten congestion iterations with overflow allowed, repair (5,338 hold buffers)
     - -941.2
     - -2,291,431.7
     - -212.0
     - 244,621 first (router's table), left after repair
     - not run
     - 119,022
     - 70.0%
     - top_route_t14.rst
   * - T14, route
     - ``dpx_top``
     - one detailed-route iteration of T14 inside the stamps (2 h 5 min, 30.0 GB)
     - 
     - 
     - 
     - 
     - 1,145,412 after one iteration
     - 119,022
     - 70.0%
     - top_route_t14.rst
   * - T14, sign-off
     - ``dpx_top``
     - timing checks of the sign-off run on T14's extracted layout; the whole run was ended by the OOM killer in drc (47.4 GB)
     - -1,267.0
     - -3,195,000
     - -450.5
     - 
     - not judged
     - 119,022
     - 70.0%
     - top_signoff_t14.rst
   * - R8, ECO 2
     - ``dpx_slice``
     - added-cell ECO on R8's Vt-swap ECO (third and fourth tries): repairs on extracted wires, 3,959 cells placed, 7,275 nets routed again; both detailed routes stopped in their third iteration (DRT-1231 on two pins of untouched cells)
     - +0.5 (in session, no wire on new nets)
     - 0.0
     - +4.7
     - congestion left (GRT-0115)
     - 5,030 and 5,224 at 90% of the third iteration
     - 87,525
     - not read
     - slice_eco_route_r8.rst
   * - R8, ECO 2, fifth try
     - ``dpx_slice``
     - the same ECO with the wires of 536 nets that ended on a gcell line inside a pin removed before the detailed route (18 iterations, 1 left), a fix stage that routes the last marker's net again, and the final stage (not kept)
     - -988.8
     - -318,776.5
     - -61.2
     - congestion left (GRT-0115); 460 nets routed over 100 um beyond their span
     - 0
     - 87,525
     - 60.2%
     - slice_eco_route_r8.rst
   * - T15
     - ``dpx_top``
     - placement of T13's floorplan at density 0.45 (top RTL ce8ba52, R7's slice views, 4 threads)
     - -562.9
     - -485,903.5
     - -24.6
     - 1,804 (placement route, after repair)
     - not run
     - 92,112
     - 68.7%
     - top_route_t15.rst
   * - T15, tree
     - ``dpx_top``
     - T14's tree stage on T15's placement, hold repair (16,386 buffers)
     - -440.5
     - -968,595.7
     - -162.6
     - not run
     - not run
     - 111,865
     - 69.6%
     - top_route_t15.rst
   * - T15, global route
     - ``dpx_top``
     - first global route of T15's tree, ten congestion iterations with overflow allowed; the repair after it was stopped
     - -952.2
     - -1,788,559.5
     - -468.5
     - 149,286 first (router's table)
     - not run
     - 111,865
     - 69.6%
     - top_route_t15.rst
   * - T15, gate tree
     - ``dpx_top``
     - tree stage with the clock gates on the register tree, on a copy of T15's placement outside the stamps, hold repair (6,722 buffers)
     - -379.0
     - -625,142
     - -95.3
     - not run
     - not run
     - not recorded
     - not recorded
     - top_route_t15.rst
   * - T15, gate tree, global route
     - ``dpx_top``
     - first global route of the gate tree, ten congestion iterations with overflow allowed; stopped before its repair
     - -853.9
     - -1,551,405.5
     - -232.7
     - 142,592 first (router's table)
     - not run
     - 106,710
     - 69.3%
     - top_route_t15.rst
   * - T16
     - ``dpx_top``
     - placement with the band pairs at the band's ends and a spread after repair (commit 291bd40, R8's slice views, 4 threads)
     - -567.0
     - -661,658.5
     - -21.2
     - 1,990 (placement route, after repair)
     - not run
     - 92,367
     - 68.7%
     - top_route_t16.rst
   * - T16, tree
     - ``dpx_top``
     - gate tree and hold repair (7,664 buffers)
     - -547.2
     - -1,011,036.7
     - -119.0
     - not run
     - not run
     - 105,811
     - 69.3%
     - top_route_t16.rst
   * - T16, global route
     - ``dpx_top``
     - first global route, ten congestion iterations with overflow allowed
     - -1,182.1
     - -1,548,760.2
     - -182.0
     - 14,511 first (router's table)
     - not run
     - 105,811
     - 69.3%
     - top_route_t16.rst
   * - T16, global route repair
     - ``dpx_top``
     - repair after the first route and incremental route (overflow left, not counted)
     - -882.2
     - -1,979,773.1
     - -164.6
     - left, not counted
     - not run
     - 125,741
     - 70.6%
     - top_route_t16.rst
   * - R10
     - ``dpx_slice``
     - R8's flow rebuilt from synthesis (commit e3faf2d): placement and tree as P8 and C16, global route and repair, detailed route of ten iterations (103 left), route repair, Vt-swap ECO (1,250 swaps), final stage, GDS and views; whole sign-off run SIGNOFF FAIL on record alone beside the four open checks, then a run with ``--record``
     - -34.6
     - -343.9
     - -25.1
     - 0 first (router's table), 0 after repair
     - 0 after the route repair
     - 84,797
     - 59.6%
     - slice_route_r10.rst
   * - T17
     - ``dpx_top``
     - placement on the rebuilt slice's placement views (commit e3faf2d, 4 threads)
     - -697.7
     - -564,463.3
     - -21.5
     - not run
     - not run
     - 92,106
     - 68.7%
     - top_clock_t17.rst
   * - T17, global route
     - ``dpx_top``
     - probe: first global route of the tree stage's database before hold repair (stage stopped), clock check failed (1,939.3 ps, trunk share 100.0%)
     - -1,441.4
     - -5,340,601.6
     - -488.3
     - 15,439 first (router's table)
     - not run
     - 94,217
     - 68.8%
     - top_clock_t17.rst
   * - R11
     - ``dpx_slice``
     - R10 rebuilt from synthesis on a new machine: same to the global route's repair, detailed route of ten iterations (155 left), route repair (0 left), Vt-swap ECO (1,250 swaps), final stage, GDS and views; whole sign-off run with ``--record``: SIGNOFF OPEN (23 pass; open on ir, slack, clocks, electrical)
     - -30.8
     - -335.6
     - -24.1
     - 0 first (router's table), 0 after repair
     - 0 after the route repair
     - 84,797
     - 59.6%
     - slice_route_r11.rst
   * - T18
     - ``dpx_top``
     - placement, tree stage with hold repair (6,987 buffers) and first global route on R10's routed views (8 threads); the machine was shut down in the route's repair
     - -1,194.4
     - not read
     - -135.8
     - 15,024 first (router's table)
     - not run
     - 105,926 after the tree stage
     - not read
     - top_grt_t18.rst
   * - T19
     - ``dpx_top``
     - placement, tree stage with long-clock-net repeaters (146) and hold repair (11,651 buffers), first global route and its repair (126,294 instances), on the slice's global-route views (commit 7e241d5, 6 threads); clock check on the first route: 205 pins over 60 ps at SS, worst 156.1 ps, trunk share 100.0%
     - -918.3
     - -1,833,903.6
     - -129.9
     - 16,913 first (router's table), left after repair
     - not run
     - 126,294
     - 70.7%
     - top_grt_t19.rst
   * - T19, route
     - ``dpx_top``
     - one detailed-route iteration (1 h 23 min, 28.4 GB) and final stage on T19's repaired global route; clock check on the final database: 421 pins over 60 ps at SS, worst 321.9 ps, trunk share 88.8%; scan shift and SLVT (26.40%) pass
     - -1,159.2
     - -2,541,861.3
     - -152.2
     - 16,913 first (router's table), left after repair
     - 132,137 after one iteration
     - 126,294
     - 70.7%
     - top_route_t19.rst
   * - T20
     - ``dpx_top``
     - placement, tree stage with the long-clock-net repeaters after the splits (73 splits, 113 repeaters) and hold repair (6,251 buffers), first global route, on R11's routed views (commit b5982e8, 8 threads); clock check on the first route: 232 pins over 60 ps at SS, worst 183.1 ps; repair at global route; clock check after it: 174 pins over at SS, worst 110.6 ps, trunk share 100.0%
     - -921.9
     - -1,716,649.3
     - -115.1
     - 15,854 first (router's table), left after repair
     - not run
     - 128,222
     - 70.7%
     - top_grt_t20.rst
   * - T20, route
     - ``dpx_top``
     - one detailed-route iteration (1 h 3 min, 29.1 GB), final stage and GDS on T20's repaired global route; clock check on the final database: 399 pins over 60 ps at SS, worst 168.9 ps, trunk share 88.4%; scan shift and SLVT (26.30%) pass; sign-off checks in groups: ir 1.088%, power 517.5 mW, drc ended by the OOM killer
     - -1,149.2
     - -2,443,516.5
     - -123.2
     - 15,854 first (router's table), left after repair
     - 129,597 after one iteration
     - 128,222
     - 70.7%
     - top_route_t20.rst
   * - R9, placement
     - ``dpx_slice``
     - placement on the denser M5 grid, stopped at 20% overflow (commit 6f29f97)
     - -40.5
     - -1,021.6
     - -8.8
     - 
     - not run
     - 74,090
     - 55.9%
     - slice_route_r9.rst
   * - R9, tree
     - ``dpx_slice``
     - gate copies on one register tree with enable trees, hold repair
     - -124.0
     - -24,748.4
     - 7.7
     - 
     - not run
     - 87,280
     - 61.6%
     - slice_route_r9.rst
   * - R9, global route
     - ``dpx_slice``
     - first route and repair (setup repair without buffer removal)
     - -107.8
     - -13,064.9
     - 4.8
     - 0, 0
     - not run
     - 87,809
     - 61.8%
     - slice_route_r9.rst
   * - R9, detailed route
     - ``dpx_slice``
     - ten iterations (4,106 left, 87% at the ingress vector pins); route repair stopped with DRT-1231
     - 
     - 
     - 
     - 
     - 4,106
     - 87,809
     - 61.8%
     - slice_route_r9.rst

R7 is the first slice run whose global route ends without overflow, from a
floorplan with more room at the header pin edges. The slice reached GDS, views and a sign-off run with R3 and again with R4,
whose detailed routing was also ended after three iterations (20,999
violations) and whose extracted setup slack is -540.2 ps at SS. The top has
a placement with setup repair (T10, -528.1 ps) and a clock tree (T10, hold
-186.8 ps at FF after repair), and its first global route (T9) was stopped. The slack of G3 to G8 is on global-route parasitics, that of R4
on the extracted layout, the others on placement estimates.
