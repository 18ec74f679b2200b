Partition ECO that keeps the clock tree (route_port_7)
======================================================

Run route_port_7 rebuilds the partition from a clean build folder on the RTL of commit bdf1ac4 and the flow of commit a67e9f9.
Synthesis, placement, the clock tree and routing are those of route_port_6 (``runs/port_route_s8.rst``), and they came out the same to the last figure at the same thread counts.
Global routing had no overflow, and detailed routing went from 10,602 to 2 violations in five passes, here in 1,907 s.
On the extracted wires the route misses setup by 44.0 ps at SS, on the snoop inputs behind the link inputs' hold delay.

ECO
---

Two faults of the ECO stage showed up while it ran on this route.
The hold pass had not ended after 75 minutes.
It timed the whole level after each trial swap, and a probe of the routed database found 183 endpoints under its 8 ps margin at FF with 1,318 candidate pins on their paths.
The probe also showed that a path's pins include its clock network (``clkbuf_leaf_88_core_clk_regs`` and the buffers above it on the worst hold path), so both passes could change the flavour of a clock buffer and move the clock of every register below it, where only the one path was checked.
The ECO of commit a04285c (route_port_6) ran with this fault, and which of its 17 hold swaps were clock buffers was not looked at.

The stage now leaves clock buffers alone, and the hold pass judges each trial swap by the setup slack through the swapped cell, since a slower cell only delays the paths through it.
It works to margins of 5 ps of setup and 8 ps of hold:

.. code-block:: text

   Before the ECO, extracted
   SS            -44.0      -3715.4         30.2          0.0
   FF            151.6          0.0          1.8          0.0
   After 38 Vt swaps for setup (98 swaps to other cells taken back)
   SS            -44.0      -2673.5         30.2          0.0
   After 190 more Vt swaps for setup, cell by cell
   SS              5.3          0.0         30.2          0.0
   After 31 Vt swaps for hold
   SS              5.1          0.0         30.2          0.0
   FF            155.8          0.0          1.8          0.0

   259 cells swapped on the routed database

The whole stage took about 12 minutes.
The worst hold path at FF, the output ``req_bank[3]`` against its budget, has no cell left to slow, so hold stays at the route's 1.8 ps there.

Reports
-------

Each report is a session of one corner on the final extraction.
This time the reports and the stage's session agree within 0.3 ps, where on route_port_6 they differed by 3.0 ps of setup at SS.

=================  ===============================  ===============================
Mode and corner    setup WNS                        hold WNS
=================  ===============================  ===============================
func SS            +4.8 ps                          +30.2 ps
func TT            +103.8 ps                        +15.8 ps
func FF            +155.9 ps                        +1.5 ps (``req_bank[3]``)
shift SS, TT, FF   +973.8, +982.2, +985.9 ps        +30.2, +17.8, +9.2 ps
=================  ===============================  ===============================

Own checks
----------

``scripts/check_targets.tcl``: 30,341 standard cells (5,299.5 um2), 3,793 hold buffers (6.74% of the cell area, limit 8%), SLVT 0% (LVT 11.5%), utilization 59.5%, which fails the check's 5-point band around the 52% outline.
The scan shift simulation passes on all four chains (2,541 cycles).
The outline is unchanged: die 137.160 x 68.580 um (9,406.4 um2), core 135.000 x 66.420 um (8,966.7 um2), 52.3% at placement.

Sign-off
--------

The first sign-off run on this layout (``signoff run -j 8 --record``) ended SIGNOFF FAIL with 19 checks passing.
Its slack check passed every item except the two pending rows of route_port_5's misses, which no longer fail:

.. code-block:: text

   FAIL  slack        36 of 38 items passed, 97 s
           fail pending/setup/func/SS: nothing fails under the pending row uwt_port:slack:setup/func/SS: remove the row
           fail pending/hold/func/FF: nothing fails under the pending row uwt_port:slack:hold/func/FF: remove the row
   OPEN  routing      4 of 5 items passed, 543 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net2757 at 12.232 7.576 um

LVS and parasitics pass again, so the swaps were made on wires that stayed whole.
The rows were removed and the routing row updated, and the run was repeated (signoff_port_3 in ``runs/README.rst``).
What stays open is the workload's write rate (bench, gate-level runs, and with it coverage, power and IR drop) and the one M3 spacing violation, which no scripted step mends yet.

Routing repair trial
--------------------

A trial (not part of the flow) read the ECO's database, destroyed the wires of the two nets in the route's report (``net2757`` on M3 and ``net2895`` on M2), routed every net globally and ran detailed routing with three passes at 4 threads.
Its first pass stopped after about 18 minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin write_fifo.g_word\[1\].stored\[13\]$_DFF_P_/SE does not have access point

That pin's net was not touched, as with the two scan inputs in the ECO's rerouting step (``runs/port_eco.rst``).
Detailed routing on a routed database read back from disk has now stopped this way three times, so the violation stays listed until a repair step routes the nets around such pins again as well.
