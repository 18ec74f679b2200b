First ECO of the partition
==========================

Run: ``flow/eco.tcl`` (commit e5ee8e0) on the partition's routed database of run route_port_2, OpenROAD at 8 threads, stopped by hand in its second detailed routing pass.
It was meant to add port buffers, repair setup and hold on the routed database and give detailed routing more passes over the 1,107 violations that the route left.

Three earlier starts failed before detailed routing, each on a tool limit:

===========================================  =================================================
Start                                        Stop
===========================================  =================================================
``insert_buffer -location`` for port         SIGFPE in ``dpl::Opendp::pointOffMacro`` from
buffers, after a full global route           ``Resizer::insertBufferPostProcess``
``estimate_parasitics -global_routing``      RSZ-0074, global routes that reach only some of
after a full global route of the routed      a net's pins
database
``global_route -start_incremental`` and      GRT-0703 during ``repair_timing``, no global route
placement estimates                          of the untouched nets
===========================================  =================================================

The script now adds the port buffers through the database, repairs on placement estimates of every net, locks every unchanged cell while it legalizes, and routes globally once more before detailed routing.

The fourth start reached detailed routing:

.. code-block:: text

   [INFO FLW-0182] 226 port buffers inserted
   [INFO RSZ-0059] Removed 189 buffers.
   [INFO RSZ-0051] Resized 143 instances: 25 up, 0 up match, 0 down, 118 VT
   final |  0 |  0 |  0 |  +0.7% |  -6.676 | -123.023 | plane0_header[40]$_DFFE_PP_/D
   [INFO FLW-0180] ECO changed 809 cells, 1411 nets to route again
   [INFO DRT-0199]   Number of violations = 2659.
   [INFO DRT-0267] cpu time = 04:13:04, elapsed time = 00:33:40

Its first detailed routing pass took as long as the route's own first pass and worked over every net, not only the 1,411 that the ECO had touched, and it ended with 2,659 violations against the 1,107 it started from.
The second pass had run for more than 50 minutes when the run was stopped, to give the machine to the top.

What the run showed:

- On placement estimates the setup repair saw -46.6 ps where the extracted wires give -5.5 ps, and it removed 189 buffers, some of them hold buffers. The script now passes ``-skip_buffer_removal``.
- The hold repair inserted nothing and left -6.7 ps, since every fix on the plane header inputs would have cost setup on those estimates.
- The port buffer rule of the script counts 226 ports where sign-off counted 57, so the two rules differ and the script's must follow sign-off's.
- The detailed router has no incremental mode here, so an ECO costs a full routing pass or more. Cleaner routing must come from the route stage itself.

The fill stage therefore still takes the route, the ECO runs on demand, and the partition's figures stay those of run route_port_2.

Second ECO of the partition
---------------------------

Run: ``flow/eco.tcl`` as of this commit, on the routed database of run route_port_5 (flow of ac8aa78), OpenROAD at 8 threads, stopped by the detailed router in its third pass.
The script now adds no port buffers, since sign-off's port buffer check finds none unbuffered on that route, and it repairs on the extracted parasitics, with placement estimates only for the nets that it changes.

A first start crashed in the setup repair's first pin swap, in the global router's net callback (``grt::GlobalRouter::addDirtyNet`` from ``odb::dbITerm::disconnect``, signal 11), because no global route had run in the session.
A global route of the routed database now starts the router before the repair.

The second start repaired the misses on the extracted wires with Vt swaps alone and then stopped in detailed routing:

.. code-block:: text

   Before the repair, extracted wires read again
   SS             -9.5        -51.4         24.6          0.0
   FF            150.2          0.0         -4.9         -8.5
   final |  0 |  79 |  0 |  0 |  4 |  +0.0% |  5.243 | ... | plane1_header\[59\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 79 instances: 0 up, 0 up match, 0 down, 79 VT
   final |  0 |  0 |  0 |  +0.0% |  3.594 |  0.000 | fab_pl1_ready$_SDFF_PN0_/D
   [INFO FLW-0180] ECO changed 108 cells, 229 nets to route again
   [INFO DRT-0199]   Number of violations = 1213.
   [INFO DRT-0199]   Number of violations = 830.
   [ERROR DRT-1231] Pin answer_queue.entry_data\[929\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin write_fifo.g_word\[3\].stored\[12\]$_DFF_P_/SI does not have access point

==========================  ===============  ===============
Figure                      route_port_5     ECO (estimate)
==========================  ===============  ===============
Setup WNS at SS             -9.3 ps          +5.2 ps
Hold WNS at FF              -4.9 ps          +3.6 ps
Cells changed               n/a              108 (79 Vt swaps)
Routing violations          13               830 after 2 passes, stopped
==========================  ===============  ===============

The ECO figures are the repair's own, on extracted wires for unchanged nets; no database was written, so nothing was extracted after it.
The detailed router again worked over the whole partition in its first pass (29 minutes, against the route's own first pass), and its third pass stopped on two scan inputs whose nets the ECO had not touched.
The likely cause is a changed cell beside each of them, but the run wrote no database, so that was not checked.
The script now also destroys the wires of the nets on every cell within 0.5 um of a changed cell, so that the router reaches those pins afresh (for the two scan inputs above, 32 cells and 71 nets). That version has not run. It needs about 1.5 hours of the machine, which went to the top's route instead.
The fill stage still takes the route, and the partition's figures stay those of run route_port_5.

Vt swaps first (trial on route_port_5)
--------------------------------------

Run: ``flow/eco.tcl`` of commit eea5015 as a trial (``TRIAL=eco_vt``) on a copy of the routed database and SPEF of run route_port_5, OpenROAD at 8 threads.
A swap between the Vt flavours of one cell keeps its footprint and pins, so the stage now repairs with such swaps first and keeps every wire.

The resizer's Vt move also swapped two HB4xp67 delay cells for BUFx4 cells of the same size, since the kit's Liberty gives no footprints.
Their pins differ, so the stage takes such swaps back, which left 1.5 ps of the setup miss.
The hold pass then gives a cell on a hold miss its next slower flavour wherever setup keeps its slack.

.. code-block:: text

   Before the ECO, extracted
   SS             -9.5        -51.4         24.6          0.0
   FF            150.2          0.0         -4.9         -8.5
   After 76 Vt swaps for setup (2 swaps to other cells taken back)
   SS             -1.5         -1.5         24.6          0.0
   FF            152.9          0.0         -4.9        -10.8
   After 5 Vt swaps for hold
   SS             -1.5         -1.5         24.6          0.0
   FF            150.5          0.0         -2.3         -3.3

=========================  ===============  ====================
Figure                     route_port_5     Vt swaps (extracted)
=========================  ===============  ====================
Setup WNS at SS            -9.5 ps          -1.5 ps
Hold WNS at FF             -4.9 ps          -2.3 ps
Cells changed              n/a              81 Vt swaps
Wires changed              n/a              none
=========================  ===============  ====================

With misses left, the trial went on to the rerouting step, which added one buffer, resized six cells, routed 858 nets again (36 changed cells and their neighbours) and stopped once more in its third detailed routing pass, with DRT-1231 on the same two scan inputs as before, after about 70 minutes.
Rerouting the neighbours' nets did not help, so the cause is the pin access of those two flops beside the legalized new cells, which was not examined further.
The stage now writes the Vt swaps' database first, and that database stands when the rerouting step stops.
The figures above are the stage's own, on the extracted wires of the route, since the trial wrote no new extraction.
