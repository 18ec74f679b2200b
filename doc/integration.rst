Integration notes
=================

Doldenhorn-UWT is placed in the chip as one hard block, ``uwt_top``, which already contains its eight ``uwt_port`` partitions and sixteen ``fakeregfile_128x64`` directory macros.
The chip sees only the top's pins, its abstract, its timing views and the constraints of both modes, all of which ``make handoff-uwt_top`` writes from the final database of one run.
The ports and what happens at them are in the Interface specification ("Ports of ``uwt_top``"), and the reasons for the floorplan and the budgets are in the design plan.
These notes collect what the chip team needs beyond that.

Neither level is signed off yet.
The misses that stand are listed at the end, each with its figure.
Figures name the run that gave them, and the clock tree of the top is being rebuilt, so the measured clock figures below come from the last routed runs and will change.

Outline
-------

The top is a rectangle of 606.744 x 307.260 µm (186,428 µm²), with a core margin of 1.08 µm.
It is the locked outline of RTL freeze, and sign-off holds the die to it (goal ``die_area_um2``).
Partitions 0 to 3 form the north row and 4 to 7 the south row, west to east, and the south row is mirrored about the x axis so that every partition's link pins face its own die edge.
The spine between the rows holds the fabric stage at its west end, the spine buffers, the crossbar and the banks.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Object
     - Lower left corner (µm)
     - Orientation
   * - ``u_port_0`` to ``u_port_3``
     - (12 + 149.16n, 228.68)
     - R0
   * - ``u_port_4`` to ``u_port_7``
     - (12 + 149.16(n - 4), 10)
     - MX
   * - spine
     - from y = 78.58 to y = 228.68, the full width
     -
   * - fabric stage
     - x = 12 to 72, west end of the spine
     -
   * - bank pairs 0 to 7
     - centred at x = 72 + 65.59(k + 0.5) on the spine's centre line, 20 µm between the two macros
     - MY (west), R0 (east)

Each partition is 137.160 x 68.580 µm, and the channels between partitions are 12 µm wide.
The west margin is 12 µm, and the strips along the north and south edges and the east margin are about 10 µm.
The channels hold no standard cell rows, since rows under 14 µm get no taps, so repeaters stand in the spine and in the edge strips.
How the spine reached 150 µm is told in the plan ("Fabric buses and the spine width").

Signals route on M2 to M7 at the top and on M2 to M6 in a partition.
The abstract blocks M1 to M7 over the whole block, 0.2 µm inside its edge, so the chip may route over it on M8 and M9 and nowhere lower.

Pins
----

Every pin of the top lies on the west, north or south edge, and the east edge has none.
The pins are placed by ``flow/floorplan.tcl`` after a rough placement, so their exact positions follow the placement, and the chip must take them from the LEF of the hand-off set.
``scripts/check_floorplan.tcl`` holds each group to its edge.

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 30

   * - Edge
     - Pins
     - Count
     - Place and layer
   * - west
     - ``fab_*``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 2,459
     - beside the spine only (y = 78.58 to 228.68 µm), M4 and M6
   * - north
     - ``core_clk``
     - 1
     - x = 304.32 µm, in the channel between partitions 1 and 2, M7, with no other pin within 1 µm
   * - north
     - every ``lnk_*_n`` of partitions 0 to 3, with ``lnk_clk_n`` and ``lnk_rst_n_n``
     - 232 each
     - within the x range of partition n, M5 and M7
   * - south
     - the same for partitions 4 to 7
     - 232 each
     - within the x range of partition n, M5 and M7

A partition's own pins are given by edge and layer in the plan ("Partition outline"), with ``core_clk`` at the middle of its inner edge (68.58 µm from its west end) on M5.

Clocks
------

``core_clk`` enters at the north pin above.
From there a trunk of our own (``flow/clock_trunk.tcl``) runs down the channel to a split on the spine and on to the eight partition pins over branches of equal length, so that the pins line up by geometry.
The top's registers and clock gates hang below taps at the column nodes, which ``flow/clock_balance.tcl`` delays to the mean arrival at the partition flops, and the macro clock pins run 40 ps ahead of their bank's registers.
Each ``lnk_clk_n`` enters among its partition's link pins and reaches the partition's ``lnk_clk`` pin across the 10 µm strip, and it clocks no register of the top.

The plan's figures, against the requirements' limits, are:

==========================================  =====================  ===========  ============
Tree                                        Insertion delay        Skew         Limit
==========================================  =====================  ===========  ============
``core_clk``, trunk to the partition pins   about 300 ps at SS     by geometry
``core_clk`` inside a partition             about 250 ps           40 ps
``core_clk`` across both levels             600 ps at most         80 ps        600 / 100 ps
``lnk_clk_n`` from the partition pin        about 200 ps           80 ps        350 / 80 ps
==========================================  =====================  ===========  ============

The trunk's figure is that of review row C1 for the north pin, where the farthest partition pin is about 453 µm from the port.
The tree from the north pin (commit 15be301) has so far only run as trials, which were not routed and are not recorded, so no measured figure of it exists yet.
The measured figures below come from the last routed top, whose trunk still started at a west pin.

.. list-table::
   :header-rows: 1
   :widths: 30 17 12 17 24

   * - Tree
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` at the registers of both levels
     - 533.5 to 706.2 ps, 172.7 ps skew
     - not measured
     - 323.5 to 462.4 ps, 138.9 ps skew
     - final_top_7 with route_port_8, flat and routed, west trunk
   * - ``core_clk`` at the macro clock pins
     - 651.9 to 720.1 ps
     - not measured
     - not measured
     - final_top_7, west trunk
   * - ``core_clk`` at the registers on port paths (sign-off's port skew, limit 50 ps)
     - 43.6 ps skew
     - within 44.2 ps
     - within 44.2 ps
     - signoff_top_6, west trunk
   * - ``core_clk`` inside a partition, from its pin
     - 223.1 to 264.5 ps (late arrivals), mean 247.6 ps
     - 160.7 to 196.3 ps
     - 126.5 to 158.6 ps
     - route_port_10, routed and extracted, from the partition pin with the SDC's driving cell
   * - ``lnk_clk_n`` from the partition pin
     - 195.3 to 222.3 ps, 26.6 ps skew
     - not measured
     - not measured
     - final_top_7 with route_port_8, flat and routed
   * - ``lnk_clk`` inside a partition, from its pin
     - 224 to 246 ps
     - not measured
     - not measured
     - route_port_9 after the tree, estimated wires, with the driving cell's 35 ps

The timing views are written with propagated clocks and no source latency, so each arc of the top's Liberty already holds the insertion delay of the clock inside the block.

Port budgets
------------

Every input and output of the top has a maximum and a minimum external delay in each mode, and sign-off holds the constraints to the specification's limits (``signoff/uwt_top.limits.toml``).
An input delay is the part of the cycle that the chip uses before the pin, and an output delay the part that it uses after it.
A bound counted from the mean arrival is taken from the clock's mean arrival at the top's registers at that corner, which the sign-off command's SDC helper (``at_mean_arrival``) adds, so the chip's own registers are assumed to be clocked at the same time as the top's.
A bound counted from the pin is taken from the clock's edge at the top's port.

Functional mode (``constraints/uwt_top.func.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 18 18

   * - Ports
     - Clock
     - Counted from
     - Input, max / min
     - Output, max / min
   * - ``fab_*``
     - ``core_clk``
     - mean arrival
     - 450 / 0 ps
     - 450 / 0 ps
   * - ``lnk_*_valid_n``, ``_ready_n``, ``_data_n``
     - ``lnk_clk_n``
     - the pin
     - 550 / 0 ps
     - 500 / 0 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` (``scan_in[7 + 4n]``: ``lnk_clk_n``)
     - mean arrival
     - 100 / 0 ps
     - 100 / 0 ps
   * - ``scan_en``, ``scan_mode``
     -
     -
     - held at 0
     -
   * - ``core_rst_n``, ``lnk_rst_n_n``
     -
     -
     - 1,000 ps to the synchronizers, no hold check
     -

The scan ports do not move in this mode, and their small budget only keeps every endpoint constrained.
At SS on final_top_7 the top's registers saw ``core_clk`` 650.0 ps after the pin on average, so a fabric input could change up to 650 + 450 = 1,100 ps after the clock's edge at the pin and still be captured in the next cycle.
That figure moves with the new tree.

Shift mode (``constraints/uwt_top.shift.sdc``), with ``scan_clk`` at 10 ns on every clock pin:

.. list-table::
   :header-rows: 1
   :widths: 36 22 21 21

   * - Ports
     - Counted from
     - Input, max / min
     - Output, max / min
   * - ``lnk_*_valid_n``, ``_ready_n``, ``_data_n``
     - the pin
     - 4,000 / 0 ps
     - 4,000 / 0 ps
   * - ``fab_*``, ``scan_in``, ``scan_out``
     - mean arrival
     - 4,000 / 0 ps
     - 4,000 / 0 ps
   * - ``scan_en``, ``scan_mode``
     -
     - held at 1
     -

The link ports count from the pin in both modes because the link layers at the die edge take their clock beside the partition.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF in both modes.
The Liberty views are written from the functional constraints only, so shift timing at the chip needs the top's netlist and SPEF.
How the budgets are split between the top and the partitions is in the plan ("Boundary between the levels" and "Link budgets between the levels").

Resets
------

``core_rst_n`` enters on the west edge and each ``lnk_rst_n_n`` among its partition's link pins.
The Interface specification ("Resets") gives their polarity, what each one clears and what a reset of one domain alone does.

No order between the resets is required, and each may be asserted or released at any time, also alone in mid-traffic.
Assertion needs no clock.
When ``core_rst_n`` is released, ``core_clk`` and every ``lnk_clk_n`` whose ``lnk_rst_n_n`` is high must run from two cycles before the release to two cycles after it, and when ``lnk_rst_n_n`` is released, so must ``lnk_clk_n`` and ``core_clk``.
After a core reset the fabric starts every port's sequence numbers at 0 and offers no header from before the reset.
A partition synchronizes each reset in both of its domains in two stages, and the top's core reset passes one more stage into its ten reset copies, so the top leaves reset three ``core_clk`` edges after the pin rises and a partition two edges after its pin.
The banks then clear their 128 words, and the spine buffers return the ports' first credits about 134 cycles after the top's synchronizer releases, so lookups start then.
The fabric ports may take headers before that, and the writes then wait in their port for a credit.
In the shift mode ``scan_mode`` holds every synchronizer's output released, so the resets have no effect there.

Scan
----

The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[35:0]`` and ``scan_out[35:0]``, all on the west edge.
Both control pins must be held at 0 in the functional mode and at 1 while shifting, and the clock gates then pass the clock.
Chains 0 to 3 belong to the top and chains 4 + 4n to 7 + 4n to partition n.
Shift runs at 100 MHz (``scan_clk``, 10 ns).

=========================  ==================================================  =============  ==================================
Chain                      Flops                                               Length         Run
=========================  ==================================================  =============  ==================================
top, 0 to 3                ``core_clk`` flops of the spine                     3,191 at most  final_top_7, scan shift simulation
partition, 0 to 2          ``core_clk`` flops                                  1,992          route_port_9
partition, 3                1,156 link flops, a lockup latch, 836 core flops    1,992          route_port_9
=========================  ==================================================  =============  ==================================

Partition chains are numbered within the partition, so chain 3 of ``u_port_n`` is the top's chain 7 + 4n.
Chain 3 starts on the ``lnk_clk`` flops and ends, after a ``DLLx1_ASAP7_75t_R`` lockup latch on ``lnk_clk``, on the northernmost ``core_clk`` flops of the partition, so that every scan output leaves a ``core_clk`` flop (``flow/stitch.tcl``, review row C3).
The latch is open while ``lnk_clk`` is low, so the first core flop takes the bit that the last link flop shifted out on the previous edge, whatever the skew between the two trees.
There are eight lockup latches in all, one per partition, and the top's own chains need none because they stay on ``core_clk``.
The top's ``scan_in[7 + 4n]`` is therefore timed against ``lnk_clk_n`` and every output against ``core_clk``.

Chains are stitched by location, in a serpentine over bands of 20 rows, so their order changes with every placement.
The test program must take the chain order from the hand-off netlist of the same run.
A load of the longest chain takes 3,191 cycles, about 32 µs at 100 MHz.
The top's chain lengths are those of final_top_7, which was built on partitions whose chain 3 still ended on link flops (2,269 flops in the longest chain, route_port_8), and both will change when the top is routed on the present partition.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switch or second domain.
The grid's top layer is M7, and the top's supply pins are its M7 straps (0.544 µm wide at a 10.8 µm pitch), on which the chip's grid lands from M8.
Below M7 the top has straps on M6 and M5 at a 5.4 µm pitch and rails on M1 and M2, and the banks have M5 straps of their own at a 2.16 µm pitch.
The partitions' supply pins are their M6 straps, which the top's M7 reaches by V6 vias, and the power grid stage fails a partition that has none on either net (``flow/pdn.tcl``).

The static drop limit of 3% per rail covers the path from the top's M7 pins to every cell, since sign-off feeds each net at those pins, and the chip's own drop to the pins comes on top of it.
Because the drops of the two levels add, the limit is shared as 2% at the top and 1% inside a partition, as the plan derives ("Power grid and IR drop").
Each directory macro is taken at 3 mW.
Inside a partition the static drop is 0.42% on VDD and 0.39% on VSS at 8.05 mW (signoff_port_5, activity of ``test=workload`` at TT).
The top's drop has not been computed yet, because its last full sign-off run (signoff_top_6) came before the workload run stopped failing on its rate.

Directory macros
----------------

The sixteen banks use the ASAP7 platform's ``fakeregfile_128x64``, a two-port 128 x 64 register file (``g_bank[k].u_bank.u_ram.u_macro``).
Its placement is given above and its size and pins in the plan ("Top outline").
The macro is a model and not a layout.
The kit gives it a LEF abstract and a single typical Liberty, which every corner reads with 10% of derate each way, and no layout, so its cell stays empty in the top's GDS.
The bench uses a behavioural model of our own (``tb/models/fakeregfile_128x64.sv``), in which a read of the address written at the same edge returns the old word, as the bank's bypass expects.

Every figure that rests on the macro is therefore an estimate.
These are the bank loop and every path into or out of a macro pin, the macro clock lead and the hold of the write inputs, the top's power and IR drop with their 3 mW per macro, and the DRC and LVS inside the macro's outline.
A real register file put in its place must keep the pin names and the read-old-word behaviour, and the top's timing must then be run again with its views.

Remaining misses
----------------

Each miss stands as a row of ``signoff/pending``, under the key given here, with its cause.
The rows were measured on the partition of route_port_14 and the top of route_top_11 (RTL of ed5df66, flow of 8fa966c), the top's sign-off being signoff_top_8.
The partition has no row: route_port_14 and its sign-off signoff_port_9 (commit 8fa966c) pass every check.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Row
     - Figure
     - Run
   * - ``uwt_top:goals``
     - write rate 977 per mille on the slowest port against the goal of 980
     - signoff_top_8
   * - ``uwt_top:slack:hold/func/FF``
     - -3.7 ps on 14 endpoints, 22.5 ps in all, the worst the scan input of ``g_spine[7].u_buffer.entries[193]``
     - signoff_top_8
   * - ``uwt_top:slack:hold/shift/FF``
     - -3.7 ps on the same endpoints
     - signoff_top_8
   * - ``uwt_top:electrical``
     - 5 pins over the 0.32 ns slew limit at SS (worst 0.3223 ns)
     - signoff_top_8
   * - ``uwt_top:clocks``
     - clock slew 89.8 ps against 60 ps at TT on 37 of 12,776 register clock pins
     - signoff_top_8
   * - ``uwt_top_clock_tree``
     - tree from the north pin, routed: top registers 506.3 to 606.3 ps, partition registers 457.3 to 529.4 ps at SS
     - route_top_11
   * - ``clock_targets``
     - ``core_clk`` at 457.3 to 606.3 ps (149.0 ps skew) at SS across both levels
     - route_top_11 with route_port_14
   * - ``flat_timing``
     - setup -136.2 ps at SS; hold -8.5 / -8.9 ps at TT / FF in the functional mode, down to -29.8 ps in the shift mode
     - route_top_11 with route_port_14
