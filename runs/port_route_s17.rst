Partition route_port_13, and the top's route_top_9 stopped at pin access
========================================================================

Run route_port_13 is the partition's ECO and later stages on the detailed route of route_port_12 (``runs/port_route_s16.rst``, RTL of commit 6cb935c), which the build folder kept.
It was made by ``make handoff-uwt_port reports-uwt_port``, first on commit 08813f3, then on d2317c3, e073551 and e0f26d1, each of which reran only the stages whose inputs it changed.
Run route_top_9 is the top from its floorplan on that RTL, placed against the views of route_port_12; its route stage stopped at the start of detailed routing.
Figures are at SS with the functional constraints unless a row says otherwise.

The partition
-------------

================================  ==========  ==========  =========  =========  ==========================================
Stage (commit)                    setup WNS   setup TNS   hold SS    hold FF    note
================================  ==========  ==========  =========  =========  ==========================================
detailed route (route_port_12)    -40.5       -2,456.6    +20.5      -1.5       2 M3 faults
ECO, Vt swaps first (08813f3)     -13.4       -210.8      +20.5      -1.5       as in route_port_12
ECO, route of every net,          -14.2       -247.4      +25.8      +3.1       36 cells changed (Vt swaps and 34 hold
extracted (08813f3)                                                             buffers), 29,421 nets routed again in
                                                                                five passes: 11,532, 1,555, 1,225, 53
                                                                                and 15 violations left
ECO, the same with seven more     -14.2       -247.4      +25.8      +3.1       the same five passes, then 13 and 0;
passes (d2317c3)                                                                4,372 s at 8 threads
Vt passes on the new wires        -14.2       -266.0      +25.8      +3.1       7 swaps for setup, 12 for hold
late Vt pass, gates only          -2.7        -2.7        +25.8      +3.1       final report -4.9 ps; sign-off
(d2317c3)                                                                       signoff_port_7 -4.871 ps on 9 endpoints
late Vt pass, registers too       +5.0        0           +25.8      +3.1       146 swaps for setup, 7 for hold; 132
(e0f26d1)                                                                       SLVT cells (0.45%); final report +2.8 ps
================================  ==========  ==========  =========  =========  ==========================================

The route of every net (``eco_full_reroute``, now the ECO's default) repeated the trial port_full_reroute_s16 pass for pass at 8 threads and met no DRT-1231.
Its five passes, the route stage's count, left 15 violations (M2 to M4 spacing, end-of-line keep-out and recheck markers), so the route now runs up to seven passes more; the run of d2317c3 repeated the first five and ended at 13 and then 0.
The ECO's slack is that of the first run to the last figure, as the passes that followed changed only the last few wires.

The late Vt pass of d2317c3 left the path from ``fab_pl0_hdr[70]`` into ``plane0_header[58]`` at -2.7 ps in its own session and -4.9 ps in the final report and in sign-off.
A probe of that path on the final database (the same three scenes as the pass) tried each of its cells one flavour faster:

.. code-block:: text

   cell                          as routed          path slack after the swap (ps)
   _27724_                       NAND2x1, LVT       -2.7 to -3.9
   _27725_                       OA211x2, SLVT      no faster flavour
   _27726_                       AOI21x1, LVT       -2.7 to -3.0
   input161                      BUFx12f, SLVT      no faster flavour
   plane0_header[58] register    SDFHx1, RVT        -2.7 to +6.6, hold through it 24.2 ps at the worst corner

The gates got slower as SLVT, since their larger input pins load the stage before them, and only the register's setup time was left.
The ECO lets registers swap at the top only, so the late pass of e0f26d1 lets them swap at both levels; the ECO itself was not changed, so its database stands.

Own checks on the final database of e0f26d1:

- ``scripts/check_targets.tcl``: hold buffers 5.23% of the cell area (PASS), SLVT 0.45% (PASS), utilization 52.4% at placement (PASS) and 58.8% routed.
- ``scripts/scan_shift.sh uwt_port build/uwt_port/6_final.v``: 4 chains of 1,991 flops, 2,263 shift cycles, 0 failing, SCAN-SHIFT PASS.
  Its first run on this netlist failed: the trace counted five flops off the chains that were neither reset synchronizers nor reset copies, namely the ready flops that commit 6cb935c clears asynchronously with the synchronized reset (``fab_pl0_ready``, ``fab_pl1_ready``, ``lnk_cpl_ready``, ``lnk_snp_ready`` and ``fabric_response.output_stage.in_ready``).
  The kit has no scan flop with an asynchronous reset, so these stay off the chains by design; the trace now names them as such (commit eaabeaf), and they are five flops that scan does not test.
  The bad-input case ``--bad stray`` had found no reset copy to edit in this netlist, so it failed without testing the trace; it now ties the reset pin of such a flop high, and the trace then fails on it as a stray flop.

Sign-off
--------

``signoff run signoff/uwt_port.toml -j 8 --record`` on the final database of d2317c3 (signoff_port_7) ended SIGNOFF FAIL with 25 checks passing.
It failed on slack (setup -4.871 ps at SS on nine endpoints, 13.98 ps in all, fab_pl0_hdr[70] into plane0_header[58]) and on the pending rows uwt_port:rebuilt and uwt_port:slack:hold/func/FF, under which nothing failed any more; routing was open on its pending row with one fault (below).
The two stale rows were removed.

The same command on the final database of e0f26d1 with the rows of this record (signoff_port_8) ended SIGNOFF OPEN with 26 checks passing and routing open on its pending row uwt_port:routing, the only miss:

.. code-block:: text

   setup_slack_ns=0.002848 hold_slack_ns=0.003124 power_mw=8.0685 ir_drop_pct=0.42
   cell_area_um2=5241.4 wire_length_um=1.7635e+05 timed_endpoints=32654
   PASS slack 39 of 39, lvs 7 of 7, drc 3 of 3 (36 of 98 windows), gatesim 24 of 24, bench 16 of 16,
        mutants 2 of 2 (survivor 90, as before), coverage 5 of 5, power 4 of 4, ir 2 of 2
   OPEN routing 4 of 6: Metal Spacing and Lef58EolKeepOut on M4, VDD and _14001_ at 39.320 8.925 um

So the partition on the present RTL is not signed off: one routing fault stands.

Routing fault against a supply via
-----------------------------------

Sign-off's routing check reads one M4 fault, both as metal spacing and as end-of-line keep-out, between net ``_14001_`` and VDD at (39.320, 8.925) µm.
The router's own check of the ECO's route reported no violation.
At that point the VDD rail at y = 8.91 µm meets the M5 strap at x = 39.312 to 39.432 µm through a ``VIA45_1_2_58_58`` whose M4 landing spans x = 39.312 to 39.432 and y = 8.887 to 8.933 µm.
The net's M4 wire ends at x = 39.249 µm on the track at y = 8.940 µm, and the router added two patches to it, x = 39.269 to 39.302 and 39.302 to 39.321 µm, y = 8.928 to 8.952 µm, which reach over the landing's west edge.
This is the same family as the M3 faults of ``runs/port_m3_spacing.rst``: a signal shape on the first track beside a rail, against the landing of a rail-to-strap stack.

A trial routed the net again on the ECO's database (trial fix14001: its wire destroyed, a global route of every net for the guides, then the detailed router at 4 threads).
The router did not keep to that net: its first pass worked over the whole block (848 violations at 70% of it), and it then stopped with ``DRT-1231`` (no access point) on ``snoop_response_fifo.g_word[4].stored[5]``'s D pin, as the neighbour-only ECOs of route_port_12 had, so no fix came from it.
The fault therefore stands, under the pending row uwt_port:routing.

The top, route_top_9
--------------------

The top was built from its floorplan on the RTL of 6cb935c against the views of route_port_12's first ECO database, which had only its Vt swaps (``make build/uwt_top/6_2_route.odb`` with those views held as they were, commit 08813f3).

.. code-block:: text

   placement          83,106 cells, 11,082.1 um2, utilization 49.2%, setup -167.3 ps (ideal clocks, the link inputs)
   clock tree         taps 405.6 to 448.4 ps before balance, target 521.0 ps; 188 delay buffers
                      top registers 511.7 to 573.9 ps (mean 528.7 ps); partition pins 263.4 to 270.0 ps
                      estimated flat insertion 482.0 to 534.7 ps at the partition flops
                      after repair: setup -11.5 ps (TNS -334.4 ps), hold +29.0 ps at SS and +8.2 ps at FF,
                      3,592 hold buffers (3.09% of the cell area)
   global route       no overflow (M4 31.2%, M2 30.6% of their tracks)
                      before repair: setup -100.5 ps, hold -2.1 ps at SS and -33.1 ps at FF
                      after repair (1,695 s): setup -65.0 ps (TNS -2,045.5 ps), hold +18.5 ps at SS, -10.7 ps at FF

Its detailed route stopped in pin access::

   [ERROR DRT-0073] No access point for u_port_4/fab_pl0_held (uwt_port).
   [ERROR DRT-0073] No access point for u_port_0/fab_pl0_held (uwt_port).

The router names the first copy of each orientation, so every partition's ``fab_pl0_held``, the pin that commit 6cb935c added, had no access point.
The pin is the only one in a gap of the west edge.
``write_abstract_lef`` writes the partition's own wires beyond the abstract's fences as obstructions, and for this pin its stub became an M4 obstruction exactly one wire wide (x = 0.060 to 0.200 µm, y = 27.648 to 27.672 µm) over the pin's inner end.
That sliver's end-of-line keep-out covered the rest of the pin, and an M5 obstruction along the edge (x from 0.048 µm, y = 22.981 to 37.091 µm, two partition wires on M5) barred a via up.
Pins in a row had the same stubs, but there the stubs merged into one obstruction taller than the end-of-line width.

Commit e073551 gives each pin layer of each edge that holds pins a strip from one minimum width inside the pins' inner end to the fence (M4 on the west edge, M5 on the north and south edges, all from 0.060 µm), so that every pin has the shape that pins in a row had.
It also adds ``scripts/check_pin_access.tcl`` to the views stage: the abstract is placed eight times where the top's floorplan places the partitions, every pin gets a net, and the detailed router's pin access runs on the top's layers.

.. code-block:: text

   route_port_12's abstract     FAIL: pin access stopped: DRT-0073 (fab_pl0_held in both orientations)
   the same database, new strip PASS: every pin has an access point (5,696 pins on eight copies)
   route_port_13's abstract     PASS (build/uwt_port/views/uwt_port_pin_access.txt)

The top's stages from its floorplan depend on the partition's views, so the top is built again on those of route_port_13.

The top's rebuild on route_port_13's views (run route_top_10, ``make build/uwt_top/6_2_route.odb`` on the flow of e0f26d1) was started late in the session and reached the end of its clock tree stage; its route stage was stopped at once for the end of the session.

.. code-block:: text

   placement          83,118 cells, 11,080.0 um2, utilization 49.2%, setup -168.1 ps (ideal clocks)
   clock tree         target 520.7 ps; 273 delay buffers
                      top registers 510.8 to 573.9 ps (mean 528.3 ps); partition pins 263.2 to 270.7 ps
                      estimated flat insertion 481.3 to 536.9 ps at the partition flops
                      after repair: setup -8.4 ps (TNS -663.4 ps), hold +27.5 ps at SS and +7.4 ps at FF,
                      4,037 hold buffers (3.46% of the cell area)

These are estimates on the tree's wires; the top has no route, flat timing or sign-off on this RTL.
