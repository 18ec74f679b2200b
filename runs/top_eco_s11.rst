Top ECO with rerouting, and the clock balance on routed wires
=============================================================

Runs of this record:

================  ===========================  ====================================================
Run               Flow                         Stages
================  ===========================  ====================================================
final_top_5       commit 77a4bc4               ECO on route_top_6 with Vt swaps (the rerouting
                                               step stopped, see below), fill, GDS, views, reports,
                                               own checks, flat timing
signoff_top_4     commit 77a4bc4               full sign-off of final_top_5 (``--record``), cut off
                                               by the machine's shutdown; results up to rtl
leaf_balance      trial                        leaf rebalance of core_clk on a copy of route_top_6
================  ===========================  ====================================================

The partition is that of run route_port_7 (``runs/port_route_s9.rst``).
Its ECO ran again, since the ECO script changed, and wrote a database of the same content (md5 95221d56), so its fill, views and sign-off stand.
Figures are at SS with the functional constraints unless a row says otherwise.

Cell lookup in the ECO
----------------------

The ECO's passes took the cells of each timing path by the names of its pins, and the database names bracketed cells with escapes (``config_rsp_msg\[59\]$_DFF_P_``), so every such cell was skipped (runs final_top_3 and final_top_4).
Since commit 77a4bc4 the passes take each cell from the timing graph's instance.
At the partition only registers have brackets in their names, and its ECO leaves registers alone, so its database did not change.
At the top the passes now reach the registers: 12 setup swaps cell by cell and 9 hold swaps, where 4 and 7 went through before.
In all the passes swapped the Vt flavour of 156 cells: 76 on setup paths and 12 cell by cell, 9 for hold and 59 in the slew pass, which left 86 pins over the limit at SS.

One hazard remains in the hold pass.
A swapped register's nets take placement estimates in that session, its clock net among them, so the pass's own report line reads setup at -1,021.5 ps.
The slew pass reads the extracted wires again, and its line (-23.6 ps setup, -9.5 / +0.1 / -11.6 ps hold) is the true one.

Rerouting step at the top
-------------------------

The top's ECO now goes on, as the partition's does, where misses remain after the Vt swaps.
Before its repair, the driver of each clock leaf net with a pin over 55 ps at SS on the unfilled wires goes up one buffer size, or two above 65 ps (54 drivers).
The repair then keeps 10% from the slew limit, repairs setup, and puts in hold buffers with 5 ps to spare.

.. code-block:: text

   scene     setup WNS    setup TNS     hold WNS     hold TNS
   After the Vt swaps, extracted
   SS            -23.6        -55.7         -9.5         -9.5
   TT            121.2          0.0          0.1          0.0
   FF            186.6          0.0        -11.6        -66.7
   After the clock drivers' sizes, before the repair
   SS            -23.6        -65.2        -28.1        -88.0
   TT            121.8          0.0         -3.2         -3.2
   FF            187.1          0.0        -11.3        -53.4

The repair fixed 191 slew violations (36 cells resized, 65 buffers), left one setup endpoint (``scan_out[35]``, -23.6 ps) and met hold with 36 buffers (+5.2 ps), all in its own estimate on the wires as routed and estimates for the changed nets.
It changed 250 cells, and 4,447 nets were to be routed again.

A first run of this ECO was killed by the kernel for lack of memory (48 GB), when its detailed route (25 GB) met the trial below.
It had already written the Vt swaps' database, so make took that file as current and built final_top_5 from it.
Since then make removes the ECO's database before the stage and after a failed one (``flow/route.mk``).

The second run, alone on the machine, reached the detailed route (37 GB at its peak with 8 threads).
Its first pass left 28,175 violations and its second 1,968, and the router then stopped with ``DRT-1231 Pin u_fabric.g_port[4].u_pl0.skid_data[35]$_DFFE_PP_/SE does not have access point``.
The script catches that error and keeps the Vt swaps' database, as on the partition before (``runs/port_eco.rst``), so that run wrote a database of the same content as the first (md5 56d36830) and the later stages of final_top_5 stood.
The scan enable pins are on the nets of the neighbours, whose wires the step destroys together with those of the changed cells; the rerouting step has so far stopped this way in every run at both levels, and it stays open.

Figures of final_top_5
----------------------

Own checks on the final database (``scripts/check_targets.tcl``, ``scripts/scan_shift.sh``, ``scripts/flat_timing.sh``):

.. code-block:: text

   check_targets   all pass: 79,601 cells, hold buffers 4.35% of the cell area
                   (limit 10%), SLVT 0%, utilization 49.8%
   scan shift      pass, 36 chains
   flat, func      setup SS -177.1 ps (u_fabric.g_port[3].u_pl0.out_data_n[83]
                   into u_port_3/fab_pl0_ready); hold SS -27.8, TT -2.6
                   (fab_pl0_hdr[446]), FF -11.6 ps
   flat, shift     hold at the partitions' outputs -226.1 / -183.7 / -165.2 ps
                   at SS / TT / FF
   clock targets   unchanged from final_top_4 (the ECO changed no clock cell):
                   registers 556.5 to 746.9 ps at SS (190.3 ps skew), macro
                   pins up to 716.2 ps, FF 460.9 ps and 112.5 ps skew

Sign-off run signoff_top_4
--------------------------

``signoff run signoff/uwt_top.toml -j 8 --record`` on final_top_5 (commit 77a4bc4) was cut off when the machine was shut down, after the results below and before drc, clocks, routing, sdc and the record had been read, so it has no summary line and no record.

.. code-block:: text

   PASS  lock, structure, design, crossings, placement, equiv, grid, macros,
         parasitics, corners, lvs, rtl
   OPEN  size (55,308 against 54,000), coverage, bench, power, ir, gatesim,
         electrical (slew over the limit on 86 pins at SS, 25 at TT, 15 at
         FF, worst 0.446 ns on _094324_/Y)
   FAIL  slack: setup/func/SS -22.3 ps on 2 endpoints (u_port_0/req_bank[1]
         into g_spine[0].u_buffer.bid_valid; config_rsp_msg[59] into
         u_port_3/cfg_rsp_msg[59], -9.9 ps); output_setup scan_out[35]
         -23.6 ps; hold/func/SS -9.5 ps on 1 endpoint (g_relay[2].u_relay.
         rsp_entry[1] into g_spine[3].u_buffer.entries[153]/SI); hold/func/FF
         -11.6 ps on 15 endpoints (66.7 ps); shift hold -9.5 / -11.6 ps at
         SS / FF; shift output hold -297.8 / -230.5 / -192.6 ps on 1,042
         outputs; and the pending rows for hold at TT in both modes, which
         no longer fail

The pending rows now give these figures, and the two rows for hold at TT are removed.
The clocks row keeps the figures of signoff_top_3, since this run's clocks check was not read and the ECO changed no clock cell.

Clock arrivals on estimated and routed wires
--------------------------------------------

The tree stage balances core_clk on placement estimates, with clock nets at M5's resistance.
We read every top register's clock arrival at SS on those estimates (cts_top_8) and on the final extracted wires (final_top_4).

.. code-block:: text

   wires                       registers     min     max    mean
   estimated, clock tree stage     12776   672.2   765.2   726.3
   global route (route_top_6)      12776   713.3   871.5   782.1
   extracted, final                12776   635.1   784.2   696.9

Registers on one leaf net move together (0.3 ps standard deviation within a net), while the means of the 938 leaf nets moved by -63.0 to +34.3 ps (15.6 ps standard deviation), so the error comes from the branches above the leaves.
Global route wires were no better a basis (21.5 ps standard deviation, and 86 ps late on average).

The trial leaf_balance tried to line the leaf nets up on the extracted wires of route_top_6, with delay buffers between each early leaf net and its registers, aimed at the 90th percentile of the leaf means (728.2 ps).
It put in 726 buffers on 637 nets, and one buffer added 33 to 50 ps.
On estimates for the changed nets the spread fell from 149.1 to 105.3 ps, but setup at SS fell to -73.5 ps on the fabric paths into the partitions and hold TNS rose tenfold, since the top's registers moved 26 ps later while the partitions stayed.
Its detailed route, over the whole top, stopped with DRT-1231 (a pin without access point) after about 40 minutes at 4 threads.
The latest branches are gated groups of banks 7 and 8 below ``clkbuf_leaf_9_clock_region_2_clock``, seven of the ten latest behind the tree stage's own delay buffers, so the balance needs to take delay out as well as put it in.
That work belongs in the clock tree stage, with estimates checked against these routed figures, and stays open.
