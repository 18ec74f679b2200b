Rebuild from a clean build folder, and an ECO that routes the top again
=======================================================================

The build folder was empty at the start of this record, so make rebuilt both levels from the committed files.
Figures are at SS with the functional constraints unless a row says otherwise.

==================  ===========================  ====================================================
Run                 Flow                         Stages
==================  ===========================  ====================================================
route_port_8        commit 9ff8df4               the partition from synthesis to its views
port_full_reroute   trial, commit 9ff8df4        the partition's ECO with its rerouting step forced,
                                                 every signal wire destroyed
port_second_pass    trial, commit 2bd2faf        the Vt passes on the wires of port_full_reroute
place_top_9         commit 9ff8df4               the top from synthesis through placement
cts_top_9           commit 9ff8df4               the top's clock tree and repair
route_top_7         commit 9ff8df4               global and detailed route of cts_top_9
==================  ===========================  ====================================================

The partition
-------------

Run route_port_8 came out as route_port_7 (``runs/port_route_s9.rst``) to the last figure: -44.0 ps of setup at SS (TNS -3,715.4 ps) on the extracted wires of the route, 2 router violations after five passes, and an ECO database of the same content (md5 95221d56) after the same Vt swaps (setup +5.1 ps, hold +30.2 / +15.8 / +1.8 ps at SS / TT / FF).
Its detailed route took 2,494 s here against 1,907 s, on a machine that also ran the landing checks.
The partition's fill, GDS and views stand as those of route_port_7, and so does its sign-off run signoff_port_3.

The top up to the clock tree
----------------------------

Run place_top_9 came out as place_top_8 (``runs/top_route_s9.rst``): 83,259 cells, 11,092.1 um2, setup -163.6 ps and TNS -135,569.7 ps with ideal clocks.

Run cts_top_9, on the same placement and the same stage inputs, did not repeat cts_top_8.
The balance put the top's registers at 694.5 to 773.4 ps (mean 721.2 ps) and the partition pins at 401.4 to 426.9 ps, where cts_top_8 had 696.6 to 773.4 ps (mean 728.5 ps) and 406.8 to 438.1 ps, and the repair that followed went another way:

.. code-block:: text

   run           before repair (SS)      before repair (FF)   after repair (SS)      after repair (FF)   hold buffers
                 WNS       TNS   hold    WNS    hold          WNS      TNS   hold    WNS    hold
   cts_top_8   -176.4 -129253.8 -60.9   127.8  -63.8         -49.2   -922.8   6.3   138.8   -7.9      3,938 (3.37%)
   cts_top_9   -176.4 -143215.7 -77.5   123.9  -63.6         -34.5  -5497.7   6.7   132.1    7.0      4,013 (3.43%)

No committed file that the stage reads changed between the two runs (``git log a67e9f9.. -- flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/load.tcl flow/platform.tcl constraints/uwt_top.func.sdc`` lists only commit 9ff8df4, which adds a setting that only the ECO reads).
The cause is not found.
The stage runs with 8 threads, and the constraints source the sign-off command's SDC helper, which lies outside the repository and was installed afresh on this machine; neither has been ruled out.
Until it is, a rebuilt top is a new run, not a copy of an earlier one.

Global route
------------

Run route_top_7 routed cts_top_9 globally with no overflow (M4 at 32.7% and M2 at 30.3% of their tracks) in 2,424 s for the route, the repair and the second route:

.. code-block:: text

   run            after global route (SS)     after repair on global route
                  WNS       TNS   hold FF      WNS       TNS   hold FF
   route_top_6  -163.3  -31670.5   -56.3      -48.8   -3992.6   -12.2
   route_top_7  -157.9  -65916.5   -66.2     -100.5  -11097.7   -29.0

The worst path after the repair runs from ``g_relay[2].u_relay.rsp_owner[1]``, whose clock arrives at 855.4 ps on the global routes, into partition 2's ``core_clk`` domain at 378.1 ps: the late branches of the top's tree that the routed probe of final_top_4 found (``runs/top_eco_s11.rst``) are later still in this tree.

Rerouting ECO of every net
--------------------------

The top's ECO had stopped twice in the detailed route of its rerouting step, which routed the nets of the changed cells and their neighbours (runs final_top_5, ``runs/top_eco_s11.rst``).
Since commit 9ff8df4 a level may ask the step to destroy every signal wire and route as its route stage does (``eco_full_reroute``), and the top does: six passes, and the global route's cap of ten extra iterations.
The route stage has never stopped with DRT-1231 on a design without wires.

The trial port_full_reroute forced that step on the routed partition, where nothing missed:

.. code-block:: text

   [INFO FLW-0180] ECO changed 13 cells, 30294 nets to route again
   [INFO DRT-0199]   Number of violations = 11000.
   [INFO DRT-0199]   Number of violations = 1718.
   [INFO DRT-0199]   Number of violations = 1057.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 2.

   scene     setup WNS    setup TNS     hold WNS     hold TNS
   Before the repair
   SS              5.1          0.0         30.2          0.0
   FF            155.8          0.0          1.8          0.0
   After the ECO, extracted
   SS            -17.4        -18.9         31.1          0.0
   FF            153.4          0.0          2.5          0.0

The route took 3,177 s beside other runs and ended as clean as the route stage's (2 violations), but the new wires moved setup by 22.5 ps on one path (``completion_fifo.g_word[5].stored[9]`` into ``completion_fifo.output_data[9]``).
Since commit 2bd2faf the Vt passes therefore run once more after a completed rerouting step, on the new wires, which they keep.
The trial port_second_pass ran those passes on the trial's database: 11 swaps for setup, 6 more cell by cell and 7 for hold gave +5.2 ps of setup and +31.1 / +15.7 / +2.5 ps of hold at SS / TT / FF.

Detailed route and ECO of the top (final_top_6, commit 2bd2faf)
---------------------------------------------------------------

Run route_top_7's six passes took 3,776 s and left 4 violations (24,975, 3,196, 1,877, 33, 4, 4), with setup -90.6 ps (TNS -7,098.3 ps) and hold -8.7 / -15.2 ps at SS / FF on the extracted wires; the worst setup path runs between two decoder registers whose clocks arrive at 710.3 and 608.4 ps.
The ECO then ran all its steps for the first time at the top:

.. code-block:: text

   scene     setup WNS    setup TNS     hold WNS     hold TNS
   Before the ECO, extracted
   SS            -90.6      -7098.3         -8.7        -15.8
   FF            138.9          0.0        -15.2       -106.4
   After the Vt passes (478 cells), 52 clock drivers resized, before the repair
   SS            -36.5      -2379.2         -8.7        -17.6
   FF            145.6          0.0        -16.1        -87.4
   After the repair (231 cells) and a route of all 85,904 nets, extracted
   SS            -51.6      -3553.8         -5.4         -8.1
   FF            161.8          0.0         -3.0         -4.5
   After the second Vt passes on the new wires (287 cells)
   SS            -36.8      -2637.1          3.1          0.0
   TT             91.0          0.0          8.2          0.0
   FF            161.8          0.0         -3.0         -4.5

The detailed route took 4,843 s at 8 threads and left no violation; the session peaked at about 37 GB.
The new route cost 15.1 ps of setup against the repair's estimate, as on the partition, and the second passes took back 14.8 ps of it.
The slew pass left 37 pins over the limit at SS (127 before it).
Fill, GDS, views and reports followed (final_top_6); the reports read setup -35.9 ps at SS (TNS -2,499.0 ps) and hold +3.1 / +8.2 / -3.0 ps at SS / TT / FF in the functional mode, and -293.5 / -223.2 / -184.8 ps in the shift mode at the partitions' outputs.

``signoff run signoff/uwt_top.toml -j 6 --only slack,electrical,clocks`` on final_top_6 (run signoff_only_s12) ended SIGNOFF FAIL:

.. code-block:: text

   slack       setup/func/SS -35.9 ps, fab_rsp_ready[7] into u_fabric.g_port[7].u_rsp.out_data_n[17],
               150 of 29,811 endpoints; hold/func/FF and hold/shift/FF -3.0 ps, g_bank[4].request_index[2]
               into g_bank[3].request_tag[23]/SI, 2 endpoints; shift output hold -293.6 / -228.0 / -192.3 ps
               on 1,042 outputs; output_setup and hold at SS now pass (their pending rows fail as stale)
   electrical  slew over 0.32 ns on 37 pins at SS, 22 at TT, 17 at FF (worst 0.456 ns on _097492_/Y)
   clocks      clock slew 95.3 ps at TT against 60 ps on 78 of 12,776 register clock pins

Against final_top_5, hold, slew and scan_out[35] improve and setup is worse, since this run's clock tree (cts_top_9) started 27 ps further behind.
The pending rows still give final_top_5's figures: this run has had no full sign-off, and the rows move with the next one.
The full run, the own checks, flat timing and the layout picture of final_top_6 were not run in this record.
