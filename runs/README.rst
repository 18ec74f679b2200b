Runs
====

Each row is one run of the flow from a committed state, with the figures the stage reports at the SS corner (0.63 V, 100 C) with the functional constraints.
WNS and TNS are setup slack, "estimated" at placement and "GRT" after the global route trial of the placement stage.
Hold is not repaired before the clock tree, so it is not given here.
DRC and routing do not exist yet at this stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth_first
     - 00a4d58
     - both
     - synthesis
     - +32 / +139 (no wires)
     - 0
     - not run
     - n/a
     - n/a
     - 4,393 / 11,285
     - synth_first.rst
   * - place_port_1
     - 4789a55
     - uwt_port
     - placement, global route trial
     - +32.4 estimated, -0.3 GRT
     - -0.5 GRT
     - not run
     - 0
     - n/a
     - 4,573
     - place_first.rst
   * - place_port_2
     - f65646b
     - uwt_port
     - placement, global route trial
     - +32.0 estimated, -0.05 GRT
     - -0.05 GRT
     - not run
     - 0
     - n/a
     - 4,597
     - place_first.rst
   * - place_top_1
     - f65646b
     - uwt_top
     - placement; trial stopped
     - -517.2 estimated (scan ends against core_clk); +19.8 on real paths
     - -2,894.8
     - not run
     - trial stopped at 25 of 50 iterations
     - n/a
     - 9,940
     - place_first.rst
   * - place_top_2
     - 7f95455
     - uwt_top
     - placement, global route trial
     - +11.9 estimated, -94.7 GRT
     - 0 estimated, -3,052.7 GRT
     - not run
     - 681 after 10 iterations
     - n/a
     - 9,944
     - place_first.rst
   * - cts_port_1
     - f65646b
     - uwt_port
     - clock tree, global route; detailed route stopped
     - -153 GRT (SS)
     - -1,786 GRT (SS)
     - FF -2.3 ps; buffers 13.3% of area
     - 0
     - not reached
     - 5,250
     - cts_first.rst
   * - top_trial_a
     - 65e4889 (RTL of f65646b)
     - uwt_top
     - placement, global route trial
     - -47.5 GRT
     - -342.4 GRT
     - not run
     - 0
     - n/a
     - 10,290
     - top_floorplan.rst
   * - top_trial_b
     - 65e4889 (RTL of f65646b)
     - uwt_top
     - placement, global route trial
     - -48.0 GRT
     - -852.5 GRT
     - not run
     - 0
     - n/a
     - 10,157
     - top_floorplan.rst
   * - place_top_3
     - 83b7bd4 (RTL of 6a7cacd)
     - uwt_top
     - placement, global route trial
     - -25.5 estimated, -71.4 GRT
     - -89.1 estimated, -1,283.7 GRT
     - not run
     - 88
     - n/a
     - 10,279
     - top_cts_first.rst
   * - cts_top_1
     - 1401865
     - uwt_top
     - clock tree without timing repair
     - -315.7 (SS)
     - -162,566 (SS)
     - FF -162.0 ps, not repaired
     - n/a
     - n/a
     - 10,728
     - top_cts_first.rst
   * - route_port_1
     - 822c938
     - uwt_port
     - clock tree, global route, detailed route stopped in pass 3
     - -16.1 GRT (SS)
     - -261.4 GRT (SS)
     - FF -9.3 ps GRT; buffers 6.5% of area
     - 0
     - 3,924 after pass 2
     - 5,300
     - port_route.rst
   * - route_port_2
     - 8fd67a2, fill and reports from 5fce495
     - uwt_port
     - routed (passes 0 to 2), fill, extraction, GDS, views
     - -5.5 extracted (SS)
     - -19.2 extracted (SS)
     - FF -15.7 ps, TT -4.1 ps; shift FF -29.1 ps; buffers 7.64% of area
     - 0 in the first global route
     - 1,107
     - 5,334
     - port_route.rst
   * - place_top_4
     - e5ee8e0 (placement run on the flow of 3a31b75 with the rebuilt early views)
     - uwt_top
     - placement, global route trial
     - +2.4 estimated
     - 0 estimated
     - not run
     - 161 (M7 160) in the trial before the tree
     - n/a
     - 10,277
     - top_clock_trunk.rst
   * - cts_top_2
     - e5ee8e0 less two fixes
     - uwt_top
     - trunk, clock tree, balance, repair
     - -408.0 (SS)
     - -133,761.9 (SS)
     - met at SS and FF; buffers 7.36% of area
     - n/a
     - n/a
     - not read
     - top_clock_trunk.rst
   * - cts_top_3
     - e5ee8e0
     - uwt_top
     - trunk, clock tree and balance; stopped (macros on gated clocks)
     - not read
     - not read
     - not run
     - n/a
     - n/a
     - not read
     - top_clock_trunk.rst
   * - cts_top_4
     - b726511
     - uwt_top
     - trunk, clock tree, balance, repair
     - -260.2 (SS)
     - -127,753.0 (SS)
     - SS -2.0 ps, FF +1.7 ps; buffers 7.93% of area
     - n/a
     - n/a
     - 11,841
     - top_clock_trunk.rst
   * - route_top_1, route_top_2
     - b726511, c316f41
     - uwt_top
     - global route after the tree; both stopped without converging
     - not read
     - not read
     - not read
     - not read
     - n/a
     - 11,841
     - top_clock_trunk.rst
   * - eco_port_1
     - e5ee8e0
     - uwt_port
     - ECO on route_port_2; stopped in detailed routing pass 1
     - not read
     - not read
     - FF -6.7 ps on placement estimates
     - n/a
     - 2,659 after pass 0
     - not read
     - port_eco.rst
   * - route_port_3
     - 5251f8a
     - uwt_port
     - synthesis to GDS, views and reports (five detailed routing passes)
     - -164.4 extracted (SS)
     - -36,296.8 extracted (SS)
     - SS -76.9, TT -61.3, FF -51.9 ps; shift met; buffers 9.34% of area
     - 0 in the first global route
     - 6
     - 5,480
     - link_window.rst
   * - port_nobal
     - trial on 5251f8a
     - uwt_port
     - clock tree without the link clock's delay buffer, global route
     - -38.3 GRT (SS)
     - -2,621.9 GRT (SS)
     - SS -96.9, FF -63.2 ps GRT; lnk_clk skew 88 ps
     - 0
     - n/a
     - not read
     - link_window.rst
   * - route_port_4
     - 211e0e1
     - uwt_port
     - global and detailed route on the clock tree of route_port_3
     - -27.4 extracted (SS)
     - -877.3 extracted (SS)
     - SS -214.0, FF -130.6 ps extracted, link inputs not repaired
     - 0
     - 4
     - not read
     - link_window.rst
   * - place_top_5
     - 5251f8a
     - uwt_top
     - synthesis to placement, global route trial
     - -126.0 estimated, -657.2 GRT
     - -76,320 estimated, -95,593.9 GRT
     - not run
     - 1,856 in the trial, at the west edge
     - n/a
     - 10,498
     - link_window.rst
   * - cts_top_5, cts_top_6
     - 5251f8a, 211e0e1
     - uwt_top
     - clock tree and repair (cts_top_5 stopped on RSZ-3009)
     - -348.0 (SS)
     - -34,369.4 (SS)
     - SS -41.1, FF -41.5 ps; buffers 5.17% of area
     - n/a
     - n/a
     - 11,710
     - link_window.rst
   * - route_top_3
     - 211e0e1
     - uwt_top
     - global route; stopped in the repair after it
     - -1,000.4 GRT (SS)
     - -90,792.6 GRT (SS)
     - SS -152.7, FF -122.7 ps GRT
     - 4,636
     - n/a
     - 11,710
     - link_window.rst
   * - port_stitch
     - trial on 9d1318a
     - uwt_port
     - placement with a buffer at each scan port
     - +25.9 estimated
     - 0 estimated
     - not run
     - 0
     - n/a
     - 4,685
     - link_window.rst
   * - top_spine150
     - trial on 9d1318a
     - uwt_top
     - floorplan and placement with the west pins beside a 150 um spine, global route trial
     - -325.3 estimated, -126.7 GRT
     - -76,422 estimated, -78,368.6 GRT
     - not run
     - 0
     - n/a
     - 10,436
     - link_window.rst
   * - route_port_5
     - ac8aa78
     - uwt_port
     - floorplan to GDS, views, reports and sign-off
     - -9.3 extracted (SS)
     - -49.1 extracted (SS)
     - SS +25.0, TT +12.2, FF -4.9 ps extracted; buffers 6.28% of area
     - 0
     - 13 after five passes (6 in sign-off's check)
     - 5,307
     - link_budget_levels.rst
   * - place_top_6
     - ac8aa78
     - uwt_top
     - synthesis to placement, global route trial
     - +28.7 estimated, -40.9 GRT
     - 0 estimated, -1,165.6 GRT
     - not run
     - 0 in the trial
     - n/a
     - 11,101
     - link_budget_levels.rst
   * - cts_top_7
     - ac8aa78
     - uwt_top
     - clock tree and repair
     - -52.2 (SS)
     - -1,934.2 (SS)
     - SS +8.9, FF +6.6 ps; buffers 5.07% of area
     - n/a
     - n/a
     - 12,156
     - link_budget_levels.rst
   * - route_top_4
     - ac8aa78
     - uwt_top
     - global route and its repair; stopped in the incremental route after the repair (GRT-0228)
     - -171.5 GRT before repair, -75.5 in the repair's log (SS)
     - -60,185.7 GRT before repair (SS)
     - SS -17.0, FF -48.7 ps GRT before repair; +5.0 ps after 1,603 more buffers
     - 0
     - n/a
     - n/a
     - link_budget_levels.rst
   * - eco_port_2
     - 1fe91d7
     - uwt_port
     - ECO on the route of route_port_5; stopped in its third detailed routing pass (DRT-1231), no database
     - -9.5 extracted before, +5.2 in the repair's estimate (SS)
     - -51.4 before (SS)
     - FF -4.9 ps before, +3.6 ps in the estimate
     - n/a
     - 830 after two passes
     - n/a
     - port_eco.rst
   * - route_top_5
     - 1fe91d7
     - uwt_top
     - global route, repair, second global route, detailed route (three passes)
     - -95.8 GRT after repair, -71.2 extracted (SS)
     - -2,232.0 extracted (SS)
     - SS +0.1, FF -23.9 ps extracted
     - 0
     - 1,852 router violations
     - 11,975
     - top_route.rst
   * - final_top_1
     - 1fe91d7
     - uwt_top
     - fill, GDS, views, reports, own checks, flat timing
     - -71.2 (SS); flat -249.9
     - -2,399.7 (SS)
     - TT -9.8, FF -23.9 ps; shift SS -291.2 ps
     - n/a
     - see signoff_top_1
     - 11,975
     - top_route.rst
   * - signoff_top_1
     - 1fe91d7
     - uwt_top
     - first full sign-off run of the top (signoff 1.6d, ``--record``): SIGNOFF FAIL, 12 checks passing
     - -71.2 (SS)
     - 182 endpoints
     - TT -9.8, FF -23.9 ps
     - n/a
     - 98 DRC faults, 83 LVS shorts
     - n/a
     - top_route.rst
   * - final_top_2
     - ededb62
     - uwt_top
     - fill stage again on route_top_5, supplies of dont_touch cells connected; sign-off's grid check
     - as final_top_1
     - as final_top_1
     - as final_top_1
     - n/a
     - n/a
     - 11,975
     - top_route.rst
   * - eco_port_3
     - eea5015
     - uwt_port
     - ECO trial on a copy of route_port_5: Vt swaps on the extracted wires, then the rerouting step, which stopped again in its third pass (DRT-1231)
     - -9.5 before, -1.5 after the swaps (SS, the stage's session)
     - n/a
     - FF -4.9 before, -2.3 ps after the swaps
     - n/a
     - no new database from the rerouting step
     - n/a
     - port_eco.rst
   * - place_top_7
     - eea5015
     - uwt_top
     - placement trial on the views of route_port_5: ``scan_mode`` buffered (BUFx24 and BUFx16f tree), global route trial
     - -49.1 GRT
     - n/a
     - not run
     - 0 in the trial
     - n/a
     - n/a
     - not recorded beyond this row
   * - route_port_6
     - bdf1ac4 (RTL), f0563b8 (link budget), a04285c (ECO)
     - uwt_port
     - synthesis to GDS, ECO by 231 Vt swaps, views, reports; sign-off stopped when the session ended
     - -44.0 extracted before the ECO; -2.8 after it (SS, report)
     - -3,715.4 before; -7.0 after (SS)
     - SS +25.4, TT +11.3, FF +0.2 ps (report); shift FF +9.2 ps; buffers 6.74% of area
     - 0
     - 2 after five passes
     - 5,300
     - port_route_s8.rst
   * - route_port_7
     - a67e9f9 (flow), bdf1ac4 (RTL)
     - uwt_port
     - synthesis to GDS from an empty build folder, ECO by 259 Vt swaps with clock buffers kept, views, reports, own checks
     - -44.0 extracted before the ECO; +4.8 after it (SS, report)
     - -3,715.4 before; 0 after (SS)
     - SS +30.2, TT +15.8, FF +1.5 ps (report); shift FF +9.2 ps; buffers 6.74% of area
     - 0
     - 2 after five passes (1 in sign-off's check)
     - 5,300
     - port_route_s9.rst
   * - signoff_port_3
     - a67e9f9
     - uwt_port
     - full sign-off of route_port_7 (signoff 1.6, ``--record``), after a first run that failed only on two pending rows that no longer fail: SIGNOFF OPEN, 20 checks passing
     - +4.8 (SS)
     - 0
     - SS +30.2, TT +15.8, FF +1.5 ps; shift FF +3.1 ps
     - n/a
     - 1 routing violation (M3 spacing), DRC deck clean beyond a stock block's
     - 5,300
     - port_route_s9.rst
   * - place_top_8
     - a67e9f9
     - uwt_top
     - synthesis to placement on the views of route_port_7, global route trial
     - -163.6 estimated, -164.3 GRT (port 0's link inputs, ideal clocks)
     - -135,569.7 estimated
     - not run
     - 0 in the trial
     - n/a
     - 11,092
     - top_route_s9.rst
   * - cts_top_8
     - a67e9f9
     - uwt_top
     - clock tree with the trunk and balance, repair after it
     - -49.2 estimated (SS)
     - -922.8 (SS)
     - SS +6.3, FF -7.9 ps estimated; 3,938 hold buffers (3.37% of area)
     - n/a
     - n/a
     - 11,924
     - top_route_s9.rst
   * - route_top_6
     - a67e9f9
     - uwt_top
     - global route, repair, second global route, detailed route (six passes) on cts_top_8; ECO and later stages not run
     - -48.8 GRT after repair, -63.3 extracted (SS)
     - -963.5 extracted (SS)
     - SS -24.5, FF -11.6 ps extracted
     - 0
     - 4 after six passes
     - n/a
     - top_route_s9.rst
   * - final_top_3
     - 5023456 (flow of a67e9f9 for the ECO)
     - uwt_top
     - ECO on route_top_6 by 87 Vt swaps (wires as routed), fill, GDS, views, reports, own checks, flat timing
     - -63.3 extracted before the ECO; -25.6 after it (SS, report); flat -188.7
     - -52.2 (SS)
     - SS -24.5, TT -6.6, FF -11.6 ps; shift FF -5.7 ps (outputs counted from the port's edge); buffers 4.35% of area
     - n/a
     - see signoff_top_2
     - 11,712
     - top_route_s10.rst
   * - signoff_top_2
     - 5023456
     - uwt_top
     - full sign-off of final_top_3 (signoff 1.6d, ``--record``): SIGNOFF FAIL, 13 checks passing; routing, DRC, LVS and macros failed only on pending rows that no longer fail, sdc on the shift outputs' budget
     - -25.6 (SS)
     - 3 endpoints
     - SS -24.5, TT -6.6, FF -11.6 ps
     - n/a
     - no routing violation, short, open or DRC fault beyond a stock block's
     - 11,712
     - top_route_s10.rst
   * - top_eco_slew
     - trial (eco.tcl before e4fe5d9)
     - uwt_top
     - ECO trial on a copy of route_top_6 with a slew pass judged in the session; its session read -850.9 ps, a fresh session on its database -25.6 ps
     - -25.6 (SS, fresh report)
     - -52.2 (SS)
     - as final_top_3
     - n/a
     - 81 pins over the slew limit at SS
     - n/a
     - top_route_s10.rst
   * - final_top_4
     - e4fe5d9
     - uwt_top
     - ECO on route_top_6 by 145 Vt swaps with the slew pass, fill, GDS, views, reports, own checks, flat timing
     - -25.6 (SS, report); flat -188.7
     - -52.2 (SS)
     - SS -24.5, TT -6.6, FF -11.6 ps; shift output hold -299.7 ps at SS (outputs counted from the mean arrival); buffers 4.35% of area
     - n/a
     - see signoff_top_3
     - 11,712
     - top_route_s10.rst
   * - signoff_top_3
     - e4fe5d9
     - uwt_top
     - full sign-off of final_top_4 (signoff 1.6d, ``--record``): SIGNOFF FAIL, 14 checks passing, sdc now among them; routing, DRC, LVS and macros failed only on pending rows that no longer fail, slack on the misses below
     - -25.6 (SS)
     - 3 endpoints
     - SS -24.5, TT -6.6, FF -11.6 ps; shift output hold -297.8 / -230.5 / -192.6 ps
     - n/a
     - no routing violation, short, open or DRC fault beyond a stock block's
     - 11,712
     - top_route_s10.rst
   * - final_top_5
     - 77a4bc4
     - uwt_top
     - ECO on route_top_6 by 156 Vt swaps (cells looked up by their database names); its rerouting step stopped in detailed route with DRT-1231, so the Vt swaps' database stands; fill, GDS, views, reports, own checks, flat timing
     - -23.6 (SS, report); flat -177.1
     - -55.7 (SS)
     - SS -9.5, TT +0.1, FF -11.6 ps; shift output hold -297.8 ps at SS; buffers 4.35% of area
     - n/a
     - see signoff_top_3 (wires as routed)
     - 11,712
     - top_eco_s11.rst
   * - signoff_top_4
     - 77a4bc4
     - uwt_top
     - full sign-off of final_top_5 (signoff 1.6d, ``--record``), cut off by the machine's shutdown after rtl: 12 checks passing up to there, slack failing on the misses below, drc, clocks, routing, sdc and the record not read
     - -22.3 (SS), output scan_out[35] -23.6
     - 2 endpoints
     - SS -9.5, FF -11.6 ps; shift output hold -297.8 / -230.5 / -192.6 ps
     - n/a
     - not read
     - 11,712
     - top_eco_s11.rst
   * - leaf_balance
     - trial (flow of 77a4bc4)
     - uwt_top
     - 726 delay buffers on 637 early leaf nets of core_clk on a copy of route_top_6; its detailed route stopped with DRT-1231
     - -73.5 (SS, estimated for changed nets)
     - n/a
     - hold TNS ten times that of route_top_6
     - n/a
     - n/a
     - n/a
     - top_eco_s11.rst
   * - route_port_8
     - 9ff8df4
     - uwt_port
     - rebuild from an empty build folder to the views; the same figures as route_port_7 and the same ECO database
     - -44.0 extracted, +5.1 after the ECO (SS)
     - -3,715.4 before the ECO
     - SS +30.2, FF +1.8 ps
     - 0
     - 2
     - as route_port_7
     - top_rebuild_s12.rst
   * - route_top_7
     - 9ff8df4
     - uwt_top
     - place_top_9 (same as place_top_8), cts_top_9 (not the same as cts_top_8, cause not found), global and detailed route (six passes)
     - -100.5 GRT after repair, -90.6 extracted (SS)
     - -7,098.3 extracted (SS)
     - SS -8.7, FF -15.2 ps extracted
     - 0
     - 4 after six passes
     - 11,935 after the tree
     - top_rebuild_s12.rst
   * - final_top_6
     - 2bd2faf
     - uwt_top
     - ECO on route_top_7: Vt passes, clock drivers, repair, route of every net, Vt passes on the new wires; fill, GDS, views, reports; sign-off --only slack, electrical, clocks (signoff_only_s12)
     - -35.9 (SS, report and sign-off)
     - -2,499.0 (SS)
     - SS +3.1, TT +8.2, FF -3.0 ps; shift output hold -293.6 ps
     - n/a
     - 0 after the ECO's route
     - n/a
     - top_rebuild_s12.rst
   * - signoff_top_5
     - 61cf2b0
     - uwt_top
     - full sign-off of final_top_6 (signoff 1.6d, ``--record``): 18 checks passing, slack failing (setup and four stale pending rows), levels open with no partition run on this GDS
     - -35.9 (SS)
     - 150 endpoints, -2,499 ps
     - FF -3.0 ps (2 endpoints); shift output hold -293.6 / -228.0 / -192.3 ps
     - n/a
     - routing and DRC pass
     - 11,799
     - top_late_vt_s13.rst
   * - final_top_7
     - c97d190
     - uwt_top
     - late Vt pass with SLVT on final_top_6's ECO database (67 swaps for setup, 11 for slew, 78 SLVT cells), fill, GDS, views, reports, own checks, flat timing
     - +5.8 (SS, report); flat -145.7
     - 0 (SS)
     - SS +3.1, TT +8.2, FF -3.0 ps; shift output hold -293.5 ps at SS; buffers 4.79% of area
     - n/a
     - wires of final_top_6
     - 11,799
     - top_late_vt_s13.rst
   * - signoff_port_4
     - c97d190
     - uwt_port
     - full sign-off of route_port_8 (signoff 1.6d, ``--record``): SIGNOFF OPEN, 20 checks passing, as signoff_port_3
     - +4.8 (SS)
     - 0
     - FF +1.5 ps
     - n/a
     - 1 (M3 spacing)
     - 5,300
     - top_late_vt_s13.rst
   * - signoff_top_6
     - c97d190
     - uwt_top
     - full sign-off of final_top_7 (signoff 1.6d, ``--record``)
     - +5.8 (SS); SIGNOFF FAIL only on four stale pending rows, slack open with them removed (signoff_only_s13)
     - 0
     - FF -3.0 ps (2 endpoints); shift output hold -293.6 ps
     - n/a
     - routing and DRC pass
     - 11,799
     - top_late_vt_s13.rst
   * - route_port_10
     - 11937fb
     - uwt_port
     - synthesis to views from an empty build folder, ECO rerouted, late Vt pass
     - +4.0 (SS, after late Vt); -62.2 after detailed route
     - 0
     - SS +21.6, TT +16.8, FF +3.2 ps; buffers 5.53% of area
     - 0
     - 0 after the ECO's route (2 M3 faults after the main route)
     - 5,263
     - port_route_s15.rst
   * - signoff_port_5
     - 2504410 (config of f5ab582)
     - uwt_port
     - full sign-off of route_port_10 (``--record``): SIGNOFF FAIL, 22 checks passing; four stale pending rows and the unlisted lockup latch
     - +3.7 (sign-off)
     - 0
     - +3.2 ps
     - n/a
     - routing and DRC pass
     - 5,263
     - port_route_s15.rst
   * - top_trial_north_1
     - f5ab582
     - uwt_top
     - floorplan to clock tree on views of the partition's tree stage; global route stopped after 111 extra iterations
     - -81.9 (SS, after the tree's repair)
     - -213,514.1
     - SS met after 3,565 hold buffers
     - did not converge (trunk rule on M6-M7)
     - not reached
     - n/a
     - top_clock_north.rst
   * - top_trial_north_2
     - f5ab582 with no trunk rule
     - uwt_top
     - clock tree and global route with repair on top_trial_north_1's placement
     - -83.2 (SS, GRT, trial views)
     - -47,354.4
     - FF -17.4 ps (not repaired before routing)
     - 0
     - not reached
     - n/a
     - top_clock_north.rst
   * - cts_top_10
     - 578ba2d
     - uwt_top
     - floorplan to clock tree on route_port_10's views
     - -20.7 (SS, after the tree's repair)
     - -689.2
     - SS +29.8, FF +7.8 ps; 940 hold buffers
     - n/a
     - n/a
     - n/a
     - top_clock_north.rst
   * - signoff_port_6
     - ae0490d
     - uwt_port
     - full sign-off of route_port_10 (``--record``): SIGNOFF PASS, 27 checks passing
     - +3.7 (sign-off)
     - 0
     - +3.2 ps
     - n/a
     - routing and DRC pass
     - 5,263
     - port_route_s15.rst
   * - route_top_8
     - 578ba2d
     - uwt_top
     - route stage on cts_top_10: first global route done, repair on global routes cut off by the end of the session
     - -127.4 (SS, GRT, before repair)
     - -43,955.4
     - SS +16.3, FF -25.4 ps (before repair)
     - none reported; no rule taken off
     - not reached
     - n/a
     - top_clock_north.rst
   * - route_port_11
     - 6cb3c06
     - uwt_port
     - global route, then stopped: the ready pins gated by the synchronized reset missed the link output budget
     - -113.5 (SS, GRT, repaired)
     - -3,869.1
     - FF -14.6 ps (GRT)
     - none
     - not reached
     - n/a
     - ready_reset_plane0_hold.rst
   * - route_port_12
     - 6cb935c
     - uwt_port
     - detailed route; ECO route stopped with DRT-1231 and the stage kept its Vt swaps only; a second ECO with retries (7603bc8, taken back) ended with 2,003 violations
     - -40.5 routed, -13.4 after the ECO's Vt swaps
     - -210.8
     - SS +20.5, FF -1.5 ps
     - none
     - 2 (M3, main route)
     - 5,250.9 after the tree
     - port_route_s16.rst
   * - port_full_reroute_s16
     - 3ea3084
     - uwt_port
     - trial: the ECO of route_port_12 with every net routed again from the global routes; cut off by the end of the session
     - not reported
     - not reported
     - not reported
     - none reported
     - 11,532, then 1,555 after two passes; 1,330 halfway through the third, no DRT-1231 by then
     - n/a
     - port_route_s16.rst
   * - route_top_9
     - 08813f3
     - uwt_top
     - floorplan to global route on route_port_12's views; detailed route stopped in pin access with DRT-0073 on every partition's fab_pl0_held
     - -65.0 (SS, GRT, repaired)
     - -2,045.5
     - SS +18.5, FF -10.7 ps (GRT)
     - none
     - not reached
     - 11,082.1 at placement
     - port_route_s17.rst
   * - route_port_13
     - 08813f3, d2317c3, e073551, e0f26d1
     - uwt_port
     - ECO on route_port_12's detailed route with every net routed again (seven passes, 0 violations), late Vt pass with registers, fill, GDS, views with pin strips and the pin-access check, reports, own checks
     - +5.0 after late Vt, +2.8 in the final report (SS); -14.2 after the ECO's route
     - 0
     - SS +25.8, TT +13.6, FF +3.1 ps; buffers 5.23% of area
     - none
     - 0 by the router; 1 M4 fault against a VDD via landing in sign-off
     - 5,241.4
     - port_route_s17.rst
   * - signoff_port_7
     - d2317c3
     - uwt_port
     - full sign-off (``--record``) of route_port_13 before the late pass took registers: SIGNOFF FAIL, 25 checks passing
     - -4.871 (SS, 9 endpoints)
     - -13.98
     - FF +3.1 ps
     - n/a
     - 1 M4 fault (open on its row)
     - 5,241.4
     - port_route_s17.rst
   * - signoff_port_8
     - e0f26d1 (rows of this commit)
     - uwt_port
     - full sign-off (``--record``) of route_port_13: SIGNOFF OPEN, 26 checks passing, routing open on its pending row
     - +2.848 (SS)
     - 0
     - +3.124 ps
     - n/a
     - 1 M4 fault (open); DRC deck clean beyond a stock block's
     - 5,241.4
     - port_route_s17.rst
   * - route_top_10
     - e0f26d1
     - uwt_top
     - floorplan to clock tree on route_port_13's views; route stage stopped at the end of the session
     - -8.4 (SS, after the tree's repair)
     - -663.4
     - SS +27.5, FF +7.4 ps (estimated)
     - not reached
     - not reached
     - 11,080.0 at placement
     - port_route_s17.rst
   * - route_port_14
     - 8fa966c
     - uwt_port
     - final stage again on route_port_13's late-Vt database, with the supply patch step (2 patches of ``_14001_`` removed, 1 replacement), fill, GDS, views (byte for byte route_port_13's), reports, own checks
     - +2.8 in the final report (SS)
     - 0
     - SS +25.8, TT +13.6, FF +3.1 ps; buffers 5.23% of area
     - none
     - none in sign-off
     - 5,241.4
     - layout_s18.rst
   * - signoff_port_9
     - 8fa966c
     - uwt_port
     - full sign-off (``--record``) of route_port_14: SIGNOFF PASS, 27 checks passing
     - +2.848 (SS)
     - 0
     - +3.124 ps
     - n/a
     - none; DRC deck clean beyond a stock block's
     - 5,241.4
     - layout_s18.rst
   * - signoff_s18_bench
     - ed5df66
     - uwt_top
     - sign-off's design and bench groups (``--only design,bench``) on the RTL with the plane 0 hold flag from the output register: 23 of 23 bench items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - layout_s18.rst
   * - route_top_11
     - ed5df66, 8fa966c
     - uwt_top
     - synthesis to GDS on route_port_13's views (route_port_14's, the same bytes): floorplan, tree, route (1 M3 fault left), ECO with every net routed again (0 violations), late Vt pass, final stage, views, reports, own checks
     - +5.1 after late Vt, +1.7 in the final report (SS); -65.1 after global route repair
     - 0
     - SS +17.6, TT +9.8, FF -3.7 ps (TNS -22.5); buffers 4.06% of area
     - none
     - 0 by the router
     - 11,063.7 at placement
     - layout_s18.rst
   * - signoff_top_7
     - 1b88d3c
     - uwt_top
     - full sign-off (``--record``) of route_top_11: SIGNOFF FAIL, 21 checks passing, failed only on seven pending rows under which nothing failed any more (removed in 11e0dc4)
     - +1.682 (SS)
     - 0
     - FF -3.734 ps (14 endpoints)
     - n/a
     - none
     - 11,700 (sign-off's cell area)
     - layout_s18.rst
   * - signoff_top_8
     - 11e0dc4
     - uwt_top
     - full sign-off (``--record``, ``-j 12``) of route_top_11: SIGNOFF OPEN, 25 checks passing; open slack (hold at FF), clocks, electrical, goals
     - +1.682 (SS)
     - 0
     - FF -3.734 ps (14 endpoints, open)
     - n/a
     - none
     - 11,700 (sign-off's cell area)
     - layout_s18.rst
   * - stale_hit_s19
     - f64158f
     - uwt_top
     - bench built by Verilator 5.046 outside sign-off, ``test=link_reset`` with seeds 1 to 6 on the committed RTL (all pass) and on a copy of the snoop slots that sends a claim answered hit after a link reset again (all fail, 7 to 9 stale snoops on the fabric)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stale_hit_s19.rst
   * - signoff_s19_top_function
     - f64158f
     - uwt_top
     - sign-off's function groups (``--only lock,design,bench,coverage,mutants``): 23 of 23 bench items, 100% lines and branches, mutants 29 of 30 and 20 of 20 in control logic
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stale_hit_s19.rst
   * - signoff_s19_port_function
     - f64158f
     - uwt_port
     - sign-off's function groups (``--only lock,design,bench,coverage,mutants``): 16 of 16 bench items, 100% lines and branches, mutants 30 of 30 and 19 of 20 in control logic
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stale_hit_s19.rst
