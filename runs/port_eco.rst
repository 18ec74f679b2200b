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
