Link inputs counted from the link flops, LVT clock trees and the top on a 150 um spine
=======================================================================================

Runs of this record:

==============  ===========================  ======================================================
Run             Flow                         Stages
==============  ===========================  ======================================================
route_port_5    commit ac8aa78               partition from floorplan to GDS, views, reports and
                                             sign-off (synthesis as in run route_port_3)
place_top_6     commit ac8aa78               top from synthesis to placement, against the early
                                             views of route_port_5
cts_top_7       commit ac8aa78               top clock tree and repair
route_top_4     commit ac8aa78               top global and detailed route
==============  ===========================  ======================================================

Threads as fixed by the flow: 4 for placement, 8 for the clock tree and 12 for routing.
Figures are at SS (0.63 V, 100 C) with the functional constraints unless a row says otherwise, from the stage reports in ``build/LEVEL/reports``.

What changed
------------

Run route_port_3 left the partition's link inputs with little more than 100 ps between their shortest and longest branch at SS, because the earliest input was counted from the ``lnk_clk`` pin and the latest from the link flops (``runs/link_window.rst``).
Four changes went in together:

- The partition counts both input bounds from its link flops' mean arrival, as the specification counts the link budgets, and the latest output from its pin with 90 ps left for the top's clock wire and port buffer (``doc/plan.rst``, "Link budgets between the levels").
  The top counts the earliest input from its port, so its hold repair now puts the delay on the nets between its fixed port buffers and the partition's pins, and holds only the port nets.
- Both levels build their clock trees from LVT buffers.
- The repair on global routes may resize scan flops, since a link output register drives its pin through its QN alone.
- The top's fabric stage loads its words through enables instead of clock gates (commit 8d1f2d3), and the top's west pins stand beside a 150 um spine (trial top_spine150 in ``runs/link_window.rst``).

The partition's scan ports also get a buffer each when the chains are stitched, as in commit 9d1318a, now only in the partition.

Partition, run route_port_5
---------------------------

=====================================  ============================  ============================
Figure                                 route_port_3 (5251f8a)        route_port_5 (ac8aa78)
=====================================  ============================  ============================
placement, ``4_place.rpt``             26,030 cells, 52.2%           26,038 cells, 52.3%
``lnk_clk`` after the tree             218 to 279 ps                 199 to 251 ps (estimated)
hold buffers after the tree            3,940, 7.01%                  3,333, 6.00%
after repair on global routes          setup -64.1, hold -109.2 ps   setup -22.3, hold +33.0 ps,
                                                                     FF -7.1 ps
detailed routing passes                10,797, 1,580, 1,156, 62, 6   10,457, 1,082, 43, 13
                                       (6,193 s)                     (7,286 s)
final cells, ``6_final.rpt``           33,441                        31,179, 5,306.8 um2
setup, ``7_func_*.rpt``                SS -164.4 ps                  SS -9.3 ps (11 endpoints,
                                                                     TNS -49.1), TT +93.8, FF +149.7
hold, ``7_func_*.rpt``                 SS -76.9, TT -61.3,           SS +25.0, TT +12.2,
                                       FF -51.9 ps                   FF -4.9 ps (2 endpoints)
shift mode hold, ``7_shift_*.rpt``     SS +36.5, FF +8.5 ps          SS +25.8, TT +14.0, FF +5.7 ps
``core_clk`` at the flops              264.2 to 366.7 ps             215.2 to 296.3 ps (81.2 skew)
``lnk_clk`` at the flops               217.9 to 278.9 ps             172.2 to 230.7 ps (58.5 skew)
hold buffers, ``check_targets.tcl``    5,814, 9.34%                  3,554, 331.4 um2, 6.28%
utilization of the core                61.1%                         59.2%
=====================================  ============================  ============================

The link side now meets timing with room to spare, and the worst paths left are on the fabric side.
The setup miss runs from ``fab_pl1_hdr[58]`` into ``plane1_header[46]`` and the hold miss at FF from a plane input into ``plane0_input.skid_data[39]``.
Both come from the boundary budget of the core side (650 ps of input delay, and -45 ps at FF for the skew allowed between the levels), which leaves these inputs a narrow window of their own.
No ECO ran on this route, since the ECO stage still reroutes every net in its first pass (``runs/port_eco.rst``).
The 13 routing violations are listed with the rest in ``signoff/pending``.

The scan shift simulation of the final netlist passes on all four chains (2,540 cycles).

Early views
-----------

The top was placed and clocked against the views written from this run's global route stage.
With the inputs counted from the link flops, the view's hold arc on a link input is small: ``lnk_snp_data[0]`` needs 16.7 ps after the pin's edge at SS.
Written from an SDC that counted the inputs from the pin instead, the view was the same, so the arcs do not take their reference from the input delays.
The view is written without a driving cell on ``lnk_clk``, and the partition's link flops then see their clock about 45 ps earlier than with the SDC's BUFx4 driver (195 ps against 240 ps for ``snoop_input.skid_data[0]`` at SS, on estimated wires).
The top's own wire drives the pin instead, so flat timing is the check of this difference.

Top placement, run place_top_6
------------------------------

``4_place.rpt``: 83,364 cells, 11,100.8 um2 of cells and 79,745.8 um2 of macros in a 604.584 x 305.100 um core (die 606.744 x 307.260 um), 49.3%.
The fabric stage's enables put a mux ahead of 4,000 register bits, and the placement has 8,959 cells more than place_top_5; how many of them are buffers on the enables was not counted.

==================================  ====================  ====================
Figure                              place_top_5           place_top_6
==================================  ====================  ====================
setup WNS, estimated                -126.0 ps             +28.7 ps
setup WNS, global route trial       -657.2 ps             -40.9 ps (TNS -1,165.6)
global route trial overflow         1,856                 0 (M7 0.49% used)
==================================  ====================  ====================

Top clock tree, run cts_top_7
-----------------------------

``5_cts.rpt`` and the stage's log lines:

======================================  ==============================  ==============================
Figure                                  cts_top_6                       cts_top_7
======================================  ==============================  ==============================
top registers after the balance         777.4 to 968.5 ps               695.3 to 751.1 ps, mean 721.1
partition pins                          452.5 to 458.8 ps               398.5 to 428.3 ps
delay buffers                           956                             439
setup after repair                      -348.0 ps (TNS -34,369)         -52.2 ps (TNS -1,934)
hold after repair                       SS -41.1, FF -41.5 ps           SS +8.9, FF +6.6 ps
hold buffers                            5,960, 5.17%                    6,037, 615.9 um2, 5.07%
======================================  ==============================  ==============================

The fabric stage's enables no longer bind.
The worst setup path is now a fabric input that the placement drew three buffers away from the west pins: ``fab_pl1_valid[7]`` into ``u_fabric.g_port[7].u_pl1.out_data_n[29]`` through the output word's load enable.
A link input now carries the top's hold delay: ``lnk_srsp_ready_0`` reaches ``u_port_0/lnk_srsp_ready`` through a buffer and two HB4 cells after its port buffer, 327 ps in all at SS, and meets setup by 6.4 ps.

Sign-off of the partition
-------------------------

``signoff run signoff/uwt_port.toml -j 6 --record`` (signoff 1.6d) on the layout of run route_port_5, with the configuration and pending list of commit ac8aa78:

.. code-block:: text

   SIGNOFF FAIL uwt_port (not signed off): 18 passed; failed: slack, electrical; open: bench, coverage,
   gatesim, routing, power, ir
   fail pending/port_buffers: nothing fails under the pending row uwt_port:electrical:port_buffers: remove the row
   fail pending/hold/func/SS: nothing fails under the pending row uwt_port:slack:hold/func/SS: remove the row
   fail setup/func/SS: -0.009331 ns (at least 0), fab_pl1_hdr[58] to plane1_header[46]$_DFFE_PP_/D
   fail hold/func/FF: -0.004932 ns (at least 0), fab_pl0_hdr[39] to plane0_input.skid_data[39]$_DFFE_PP_/D
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed

``electrical`` and ``slack`` failed on pending rows that nothing fails under any more: the scan ports are buffered, and hold in both modes and at SS and TT is met.
Those rows are removed and the two new misses listed.
A second run of ``slack``, ``electrical`` and ``routing`` alone (``--only``, its own output folder) on the same layout then gave OPEN, PASS and OPEN.

The mutant run catches 30 of 30 mutants, and 19 of 20 in the control logic, with the testbench tests of commit de5c85a.
The one survivor, ``rtl/uwt_hold_queue.sv`` line 289 (``answer_here`` stuck at 1), lets hold queue entry 10 take the answered step in any state.
A look answer for an entry exists only while that entry's look is in flight, since every request is answered exactly once, so the mutant behaves as the design does under legal stimulus.
A monitor that reported any look answer for an entry whose look was not in flight never fired over the twelve bench runs on the mutated RTL.
Sign-off cannot show this, because it takes the partition alone, with the ``rsp_`` inputs free.

The new tests that catch the other three:

==========================================  =====================  ==================================================
Mutant                                      Test                   Seen on the mutant
==========================================  =====================  ==================================================
``uwt_async_fifo.sv`` line 116, snoop       ``test=link_reset``,   16 stale snoop responses leave on ``lnk_srsp``
response FIFO's empty flag                  reset pulses shorter   after the pulse (48 errors)
                                            than a link cycle
``uwt_hold_queue.sv`` line 274, repeat      ``test=repeats``,      a completion whose claim is answered leaves 64
flag of a reused entry                      second reuse phase     cycles after its entry was freed (17 on the RTL)
``uwt_snoop_slots.sv`` line 300, repeat     ``test=repeats``,      a snoop on a free line reaches the fabric 60
flag of a reused slot                       first claims           cycles after ``lnk_snp`` (at most 23 on the RTL)
==========================================  =====================  ==================================================

The bound of 40 cycles in the last two tests is the testbench's own, not a figure of the specification.

Top global route, run route_top_4
---------------------------------

The global route has no overflow on any layer (GRT-0096: M2 31.1%, M4 32.0%, M7 1.4% used), and ``6_1_grt.rpt`` gives the timing on those routes before repair:

.. code-block:: text

   After global route
   scene     setup WNS    setup TNS     hold WNS     hold TNS
   SS           -171.5     -60185.7        -17.0        -65.5
   FF            123.4          0.0        -48.7      -8725.0

The repair on the global routes then ran for about an hour, from the stage's log:

.. code-block:: text

   [INFO RSZ-0094] Found 2115 endpoints with setup violations.
   final |  66 | 1476 |  88 |  64 | 140 | +0.0% |  -75.519 | ... |  710 | scan_out[35]
   [INFO RSZ-0046] Found 905 endpoints with hold violations.
   final |   0 | 1603 |   0 | +0.1% |   5.026 |   0.000 | g_spine[4].u_buffer.entries[65]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1603 hold buffers.
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (149, 253) usage=65535 limit=3300

Setup came to -75.5 ps at the worst endpoint, ``scan_out[35]``, and hold was met with 1,603 more buffers, but the incremental global route that follows the repair stopped with GRT-0228.
A usage of 65,535 on an edge whose limit is 3,300 is a counter that has wrapped below zero, the fault that OpenROAD's incremental router has shown before in its issue tracker, not congestion.
So the top is not routed in detail, and the stage wrote no database.
The next attempt is to end the repair with a full global route of the repaired netlist instead of the incremental one, or to take the clock trunks' non-default rule off before the repair, as for GRT-0183 and GRT-0273 before; neither has run.

The scan shift simulation of the top's clock tree netlist (written from run cts_top_7's database) with the routed partition's netlist shifts all 36 chains bit for bit (3,463 cycles) and passes.

Not run in this record: the top's detailed route, fill, GDS, views and sign-off; flat timing and the clock targets across the levels on routed data.
