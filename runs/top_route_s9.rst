Top on the partition of route_port_7
====================================

Runs place_top_8 and cts_top_8 take the top from synthesis through placement and the clock tree on the views of the partition's run route_port_7 (``runs/port_route_s9.rst``), with the flow of commit a67e9f9.
They are the first top runs with the link budgets counted from each level's pin (commit f0563b8), the case-analysis buffer on ``scan_mode`` and the routed partition's views at every stage (commit eea5015).
Figures are at SS with the functional constraints unless a row says otherwise, on estimated wires.

Placement
---------

The placed top holds 83,259 cells of its own (11,092.1 um2) and the macros in a core of 604.584 x 305.100 um, 49.2% used.
The global route trial had no overflow (16.4% of the tracks used, 1,715,108 um of wire).
Setup read -163.6 ps with ideal clocks and -164.3 ps on the trial's routes, on port 0's link inputs (``lnk_cpl_data_0[8]`` into ``u_port_0``), which the clock tree then met (below).

Clock tree
----------

The balance of the top's tree put its registers at 696.6 to 773.4 ps (mean 728.5 ps) and the partition pins at 406.8 to 438.1 ps, with 32 macro clock pins joined to the register tree.
The tree took 312 s and the repair after it 307 s, with 3,938 hold buffers (3.37% of the cell area).

.. code-block:: text

   Slack before repair
   scene     setup WNS    setup TNS     hold WNS     hold TNS
   SS           -176.4    -129253.8        -60.9     -32022.9
   FF            127.8          0.0        -63.8     -26885.5
   Slack after repair
   SS            -49.2       -922.8          6.3          0.0
   FF            138.8          0.0         -7.9        -35.4

Port 0's link input ``lnk_cpl_data_0[8]`` now meets setup by 17.4 ps: it leaves the port 550 ps after the edge and reaches the partition's pin at 587.3 ps, where the partition's view asks for it by 604.7 ps.
The worst setup path runs from partition 0's ``req_bank[2]`` into ``g_spine[0].u_buffer.bid_valid``, with 562.5 ps from the partition's clock pin to its output, and the spine register clocked at 622.2 ps against the partition pin's 438.7 ps.
This is the crossing between the levels that flat timing already showed (``runs/top_route.rst``).

Global route
------------

Run route_top_6 routes the top of cts_top_8 (same flow).
The global route, the repair on its wires and the second global route took 1,655 s and left no overflow (M4 at 32.3% and M2 at 30.5% of their tracks).

.. code-block:: text

   After global route
   SS           -163.3     -31670.5        -14.2        -45.8
   FF            136.7          0.0        -56.3     -10798.2
   After repair on global route
   SS            -48.8      -3992.6         -7.0         -7.0
   FF            100.0          0.0        -12.2       -310.2

Against route_top_5 at the same point (-95.8 ps of setup at SS and -37.4 ps of hold at FF) both misses are about half as large.

Detailed route
--------------

Six passes took 3,380 s and left 4 violations, where route_top_5's three passes had left 1,852:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25253.
   [INFO DRT-0199]   Number of violations = 3306.
   [INFO DRT-0199]   Number of violations = 2084.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.

Three are rechecks on ``net36733`` at (344.05, 122.93) um on M1 and M2, and one is an M3 spacing between the clock net ``clknet_0_g_spine[7].u_buffer.g_entry[1].entry_clock`` and VDD.
On the extracted wires the route reads:

.. code-block:: text

   After detailed route, extracted
   SS            -63.3       -963.5        -24.5        -34.0
   FF            186.7          0.0        -11.6        -66.7

The worst setup path runs from the crossbar's ``bank_grant[116]`` into ``g_bank[14].request_tag[5]`` at the east end of the spine, the same kind of path as in route_top_5 (-71.2 ps).
The worst hold paths at SS are ``config_rsp_msg[59]`` into ``u_decoder.packet_tag[14]`` (-24.5 ps) and partition 7's scan output to ``scan_out[35]`` (-23.6 ps).
The session ended before the ECO, fill, views, sign-off and flat timing of this route, and the layout picture in the README's folder is still that of route_top_5.
