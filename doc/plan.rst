Doldenhorn-UWT design plan
==========================

Doldenhorn-UWT is the unordered-I/O write tracker of one CXL 3 switch port group, built in ASAP7 for 1.0 GHz.
It serves eight x8 ports at 64 GT/s.
Each port has a hardened partition of its own (``uwt_port``, instances ``u_port_0`` to ``u_port_7``), and the top (``uwt_top``) holds the sixteen directory banks, the request crossbar and the configuration decoder.
This plan is the specification of the design with its floorplan and clocking.
Message formats, ports, registers, resets and the outcome wherever two requests meet are given in the Interface specification, and the two documents are read together.

Operation
---------

Writes
~~~~~~

Writes for the device behind port n arrive from the fabric on two planes in any interleaving, each carrying the port's 12-bit sequence number.
The port puts them back in sequence order, looks each line up in the directory, and sends the writes to the device on its link in that order.
A write leaves with a handle (a mark bit, the bank and the set index), and the device echoes the handle in the write's completion.
The completion then goes back to the fabric as it came.
One 64-byte write per cycle at 1.0 GHz carries the 64 GB/s of a x8 port.

Snoops
~~~~~~

The device can send a back-invalidate snoop for a line at any time.
The port writes a claim on that line into the directory and then passes the snoop to the fabric.
When the host's snoop response comes back, the port frees the claim and sends the response out on the link.
Snoop responses have a channel and a FIFO of their own at both ends, so they never wait behind writes and no write stall can keep a claim alive.
A multi-headed device can be reached through several ports, which is why the eight ports share one directory.

Ordering
~~~~~~~~

The tracker adds a single ordering rule.
A write that finds a claim on its line still goes out, but with the mark set, and the completion that echoes the mark waits in the port's hold queue until that claim is gone.
A completion therefore never reaches the fabric before the response to a snoop that its write met has reached the directory.
Nothing else waits on the device, which may take as long as it likes to complete a write.

Take line 0x1234 with the hash key at zero as an example.
It falls in bank 4, set 0x21.
Port 2's device snoops it, and the claim is written there with owner 2 and slot 3.
A write to the same line then arrives on port 5, its lookup answers hit, and it leaves on port 5's link with the mark set.
When port 5's device completes it, the completion is held and looks at bank 4, set 0x21 every 16 cycles.
Once the host's response has freed the claim, the next look answers clear and the completion goes to the fabric.

The held completion recognises the claim by the owner and slot that its first look returns.
If the completion only reaches the hold queue after the claim its write met was freed, and another snoop has claimed the set in between, it records that later claim and waits for it.
The rule allows this, and the wait ends with that claim.
A new claim by the same port with the same slot number looks like the recorded one, which is why the ports hand out their snoop slots in turn.

Directory
~~~~~~~~~

A line address has 46 bits (52-bit addresses and 64-byte lines).
The hash combines it with the 11-bit hash key into a 4-bit bank and a 7-bit set index, and the upper 35 bits are the tag.
Sixteen consecutive lines fall in sixteen different banks, which lets eight ports stream consecutive lines at full rate.
A set holds at most one claim, kept as tag, owning port, snoop slot and parity in one 64-bit word.
Ports send the banks four kinds of request (write, claim, free and look), at most one per port per cycle, and every bank serves one request per cycle.

Units
-----

Port partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - plane merge
     - Takes 96-bit headers from both planes on valid/ready and delivers them in sequence order, one per cycle. The window holds ``MERGE_DEPTH`` headers, indexed by the low bits of the sequence number, and the head bypasses it whenever its slot is empty.
   * - hash stage
     - Bank, set index and tag from the line address and ``cfg_key``, into the hash register.
   * - answer queue
     - 16 merged writes waiting for their lookup answer, released to the link in merge order with the mark in the handle. Answers can return in any order, because each request carries its entry number.
   * - snoop slots
     - 16 snoops from claim to response, handed out in turn. A slot keeps the device's snoop id, and its number replaces the id towards the fabric.
   * - hold queue
     - 16 marked completions waiting for their claim to go. Looks that are due are sent in turn.
   * - request issue
     - One request per cycle (write, claim, free or look) to the top's spine buffer, sent only while the port holds a credit.
   * - link FIFOs
     - Snoops (64 bits) and completions (32 bits) in from ``lnk_clk``, writes (94 bits, header bits 93:0) and snoop responses (32 bits) out to it, each in a FIFO of its own with Gray pointers, two-stage synchronizers and storage clocked by the write side.
   * - fabric response
     - Configuration responses, snoops and completions to ``fab_rsp``, one message per cycle.
   * - counters
     - The port's eight event counters, read by the decoder through ``cfg_count``.

The merge tolerates ``MERGE_DEPTH`` cycles of plane skew.
A plane whose next header lies beyond the window waits in its input registers, with its ready low behind them, instead of losing the header.
A missing head is declared lost once a later header has waited ``MERGE_DEPTH`` cycles in the window, and it is counted and never waited for.
The cycles in which the top holds the port's plane 0 behind a configuration packet do not count, because the fabric did not cause that skew and the decoder may take any time to reach the packet.
This follows the reference document "Change to the BSN aligner's memory-mapped wrapper", in its list of generics ("Maximum travel latency of a remote block" and "output data value for missing input blocks"), where a block that misses its latency is given up and replaced instead of waited for.
A head that finds its slot empty skips the window and saves one cycle.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - fabric stage
     - One registered valid/ready stage with a one-word skid on each of the 8 x 4 fabric channels at the west edge, so that every ready comes from a flop. Headers reach the partition's input register in the next cycle.
   * - configuration decoder
     - Takes configuration packets off plane 0 of every port ahead of the partition, holds the registers and answers on the requesting port's ``fab_rsp``. While a port's packet waits for it in the fabric stage's plane 0 output register, the port's merge pauses (``fab_pl0_held``). It runs the hash key change with ``cfg_freeze`` and ``cfg_idle``.
   * - spine buffers
     - Eight entries per port in the spine beside its partition. A request waits here until its bank grants it, and each grant returns one credit.
   * - request crossbar
     - An arbiter per bank with a registered grant, an 8:1 request mux in front of each bank input register, and a fixed-latency answer lane back to each port.
   * - directory bank (x16)
     - A two-port 128 x 64 macro (``fakeregfile_128x64`` behind ``uwt_dir_ram``) with its compare, bypass and update logic. Every bank clears its 128 words after a core reset.

Each spine buffer bids one request per cycle, and a bid carries only the bank number.
The bank registers its grant, and in the next cycle the buffer drives the granted request through the bank's 8:1 mux into the bank input register.
A request that loses bids again in the next cycle, in place of the buffer's next offer, and wins over every new request.
Among new requests every bank uses the same priority, the port number XOR a 3-bit round counter, so two streams that meet are resolved the same way at every bank.
Because the grant reaches a buffer only after it has made its next offer, every arbiter works out the last cycle's outcome at all sixteen banks from the bids it sees, which is how it knows which ports are bidding again.
A port gets at most one grant per cycle, so one answer lane per port is enough, and no request is ever answered retry.

The bank input register and the macro's read address are loaded in the same cycle.
In the next cycle the bank compares, bypasses, answers and writes the new word into the macro at the end of that cycle.
Every request must see the update of the request granted just before it, so the compare takes the word from the update register whenever the set indices match.
The macro returns the old word when one address is read and written at the same edge, and this bypass covers that case.
Read data, bypass mux, compare and the new word form a one-cycle loop, which is budgeted below.
The parity of a new word depends only on the request, so it can be formed in the read cycle.
Hold delay for the macro's write inputs goes on the request side, ahead of the new-word mux, which keeps it out of the loop as well.

Clocks, resets and modes
------------------------

``core_clk`` comes from the switch core PLL and clocks everything but the link side.
Each partition has its own ``lnk_clk`` from its port's PHY (``lnk_clk_n`` at the top), at 1.0 GHz within 300 ppm and asynchronous to ``core_clk`` and to the other seven.
Timing uses the fast end of that range.
``scan_clk`` runs at 100 MHz and is driven on all nine clock ports in shift mode only.
Setup uncertainty is 30 ps and hold uncertainty is 8 ps in every mode.

Data crosses between ``core_clk`` and a ``lnk_clk`` only in the four link FIFOs of a partition.
Their Gray pointers pass through ``uwt_sync``, and the pointer buses are held to a maximum delay of one period so that their bits stay within a cycle of each other.

Resets are active low and asynchronous at the pins.
``core_rst_n`` enters at the west edge and ``lnk_rst_n_n`` at the die edge beside partition n.
Each level synchronizes each reset in its own domain through ``uwt_reset_sync``, and every other flop resets synchronously, because ASAP7 scan flops have no asynchronous reset.
The exception is the top's reset tree: the synchronized core reset is copied into ten registers with asynchronous reset, one for the fabric stage, one for the decoder and one for each bank pair with the spine buffers and relays beside it, so that no reset wire crosses the whole spine in one cycle.
Every copy is one stage deep, so all of the top still leaves reset in the same cycle, which the arbiters' shared round count needs.
A core reset clears the whole tracker, and the banks then clear one word per cycle for 128 cycles before the top returns the ports' credits.
A link reset of port n empties that port's link FIFOs and drops what was waiting for its device, and it leaves the directory and the other ports alone.
Writes and snoop responses already in the link FIFOs, and completions in the completion FIFO or its input register, are lost and not counted.
Every ready flop at a port clears asynchronously with its synchronized reset, so that a ready falls with its reset pin and the first edge of a reset takes nothing. These few flops carry no scan, like the synchronizers.
Claims made before a link reset stay until their responses arrive, and those responses free the claims without going to the restarted device.
The Interface specification gives every effect of each reset and the counter that records each drop.

An answer queue or hold queue entry dropped by a link reset stays reserved until the answer to its request in flight has come back.
A new write in a reused entry could otherwise take the old answer as its own.
The message model found this case, and the Protocol models document gives its trace.

The modes are ``func`` and ``shift``.
In ``shift`` the tester drives ``scan_clk`` on all nine clock ports, ``scan_en`` and ``scan_mode`` are 1, resets are held inactive through ``scan_mode``, and the clock gates pass the clock.
A partition has four chains and the top has four more, and every chain ends on ``core_clk`` flops.
Chains stay within a level.
A partition's chains 0 to 2 hold only ``core_clk`` flops, and its chain 3 starts on the link flops and ends, after a lockup latch, on the northernmost core flops, which is the one place where a chain crosses clock trees.
The reset synchronizers and the top's ten reset copies are the only flops left out of the chains.

Latency
-------

The table follows a write header accepted at the top's west edge in cycle t, with nothing contending and the planes not skewed.

=========================================================  ===========================
Register                                                   Loaded at the end of cycle
=========================================================  ===========================
fabric input register at the west edge                     t
partition input register                                   t + 1
merge output register (head bypass)                        t + 2
hash register                                              t + 3
request register (``req_valid``)                           t + 4
spine buffer entry                                         t + 5
grant register at the bank                                 t + 6
bank input register and macro read address                 t + 7
answer register (macro written at the same edge)           t + 8
answer register beside the partition                       t + 9
result register in the partition                           t + 10
=========================================================  ===========================

The answer is therefore in the result register in cycle t + 11, or in cycle t + 12 when the header goes through the window instead of the bypass.
The Interface specification allows t + 12, so no stage may grow, and a register found necessary at placement must be paid for elsewhere in the table.

From the result register the write is released into the write FIFO, and its pointer crosses to ``lnk_clk`` through the two-stage synchronizer.
The ``test=latency`` run measures the slowest write at 15,990 ps from acceptance to ``lnk_out_valid``, so it leaves by t + 16, against the bound of t + 20 with the link clock at the core clock's rate.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The floorplan derives the outline from the synthesized netlist.
It adds up the cell area, adds the area that scan insertion will add when every plain flop becomes its ``SDFH`` twin, allows 1% for taps, ties and repair, and divides by 52%.
The core is then a 2:1 rectangle of that area, inside a 1.08 µm margin, with its height rounded up to whole 0.27 µm rows.
At ``MERGE_DEPTH`` 8 the cells take 4,031 µm² and scan adds 580 µm², which gives 8,957 µm² and a die of 137.16 x 68.58 µm (a core of 135.0 x 66.4 µm).
The first placement holds 25,002 cells in 4,573 µm², 51.0% of the core.
The earlier estimate of 120 x 60 µm assumed about 3,700 µm² of cells and is replaced by this derivation.
At RTL freeze the outline was fixed at this 137.160 x 68.580 µm (``die_size`` in ``flow/uwt_port.tcl``), and sign-off holds the die to it through the goal ``die_area_um2``.
The floorplan still reports the derived size beside it.
On the RTL with the repeat turns, 12 cells larger, the derivation gives a die one row taller (137.700 x 68.850 µm), and placement in the fixed outline reads 52.5% of the core (route_port_9).

The long edges run east-west.
The outer long edge faces the die edge and carries the link pins, the inner long edge faces the spine, and the west short edge takes the fabric channels.

=====  =========================================================================  ====  =====
Edge   Signals                                                                    Pins  Layer
=====  =========================================================================  ====  =====
west   ``fab_pl0_*``, ``fab_pl1_*``, ``fab_srsp_*``, ``fab_rsp_*``                298   M4
outer  ``lnk_*``, ``lnk_clk``, ``lnk_rst_n``                                      232   M5
inner  ``req_*``, ``rsp_*``, ``cfg_*``, ``core_clk``, ``core_rst_n``, ``scan_*``  181   M5
=====  =========================================================================  ====  =====

The 68.6 µm west edge has 1,428 M4 tracks and each 137.2 µm edge has 2,857 M5 tracks, so every edge keeps its pins two or more tracks apart.
``core_clk`` stands at the middle of the inner edge (68.58 µm from the west end) on M5, so that the tree reaches both short edges alike, and no other pin may stand within 1 µm of it.

A partition routes M1 to M6, with rails on M1 and M2, straps on M5 and M6, and supply pins on M6.
M6 runs east-west at a 64 nm pitch, which gives 68.58 / 0.064 = 1,071 tracks over the partition.
A third of them (357 tracks, a band of about 23 µm across the middle of the partition) is left open in its abstract for the top's fabric buses, and no strap or route of the partition uses it.
The merge and the link FIFOs are wire-bound because of this band, which the 52% utilization allows for.
The rails under the band are fed from M5 alone, so the M5 straps are placed at a 2.7 µm pitch to keep the partition's static drop within its share.

Top outline
~~~~~~~~~~~

Partitions 0 to 3 sit along the north edge and 4 to 7 along the south edge, west to east.
The southern row is mirrored about the x axis so that every partition's link pins face its own die edge.
From west to east the top has a 12 µm margin, four partitions with a 12 µm channel between each two, and a 10 µm margin, 12 + 4 x 137.16 + 3 x 12 + 10 = 606.64 µm, which the floorplan rounds up to a whole pair of sites.
From south to north it has a 10 µm strip, a partition row, the 150 µm spine, a partition row and a 10 µm strip, 10 + 68.58 + 150 + 68.58 + 10 = 307.16 µm, rounded up to a whole row.
The die is therefore 606.744 x 307.260 µm (186,428 µm²) with a core margin of 1.08 µm, and the channels stay within the 12 µm allowed.
This outline was locked at RTL freeze, and sign-off holds the die to it through the goal ``die_area_um2``.
The floorplan computes it from the partition's abstract and the margins in ``flow/uwt_top.tcl``, so a change to any of them moves the die off its goal.

Rows under 14 µm get no taps, so the tap step drops them, and the channels between partitions and the margins at the row ends hold no cells.
The strips along the north and south edges have rows, but global placement is kept out of them except for the link ports' buffers, which are fixed next to their ports, and only repair and legalization may still put cells there.
The buses' repeaters therefore stand in the spine.
A bus to a partition's west pins is repeated in the spine before it turns into the channel, and the last 70 µm or less runs unrepeated.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Object
     - Place
     - Orientation
   * - ``u_port_0`` to ``u_port_3``
     - lower left corner at (12 + 149.16n, 228.68) µm
     - R0
   * - ``u_port_4`` to ``u_port_7``
     - lower left corner at (12 + 149.16(n - 4), 10) µm
     - MX
   * - spine
     - from y = 78.58 to 228.68 µm, the full width
     -
   * - fabric stage
     - west end of the spine, x = 12 to 72 µm
     -
   * - bank pairs
     - eight along the spine's center line, east of the fabric stage
     - MY and R0

The spine is 150.1 µm high, because the 0.1 µm of the row rounding falls to it.
A ``fakeregfile_128x64`` is 8.36 x 33.6 µm with its pins along one long side on M4, and it blocks M1 to M4.
In a pair the left macro is MY and the right one R0, so both pin edges face the bank logic placed between them, 20 µm wide.
Pair k holds banks 2k and 2k + 1, and the pairs are spread evenly (65.59 µm apart) from the fabric stage to the east margin, centred at x = 72 + 65.59(k + 0.5) µm.

The top's own pins sit on the die edges next to their users.
``fab_*``, ``core_rst_n`` and ``scan_*`` take the west edge beside the spine (y = 78.58 to 228.68 µm), where about 2,460 pins use 45% of the 5,470 M4 and M6 tracks.
``core_clk`` enters at the middle of the north edge, at x = 304.32 µm in the channel between ``u_port_1`` and ``u_port_2``, on M7, and no other pin may stand within 1 µm of it.
``lnk_*_n``, ``lnk_clk_n`` and ``lnk_rst_n_n`` sit on the north or south edge within the width of partition n, 10 µm from its outer pins.
``scripts/check_floorplan.tcl`` holds every group to its edge and ``core_clk`` to the channel between the two partitions.

Fabric buses and the spine width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port brings 2 x 98 plane wires, 68 response wires and 34 snoop response wires to the west edge.
The eight ports therefore bring 8 x (2 x 98 + 68 + 34) = 2,384 wires, which leave the fabric stage going east.
The reserved M6 band of 357 tracks carries one 298-wire bus over a partition, so the buses of ports 1 and 5 run over partitions 0 and 4.
The buses of ports 2, 3, 6 and 7 (1,192 wires) run in the spine until they turn into the channel west of their partition.
The crossbar adds about 750 wires along the spine, namely eight request buses of 53 wires, sixteen answer buses of about 19 wires, and the grants.
The busiest cross-section, just east of partitions 0 and 4, thus carries about 1,940 east-west wires.

At the top, east-west wires run on M4 (48 nm pitch) and M6 (64 nm pitch).
Over a bank pair the macros block M4, so their 33.6 µm of height offers 525 M6 tracks.
The other 66.4 µm of a 100 µm spine offer 1,383 M4 and 1,037 M6 tracks, 2,945 tracks in all.
The 1,940 wires take two thirds of them, which leaves the rest for straps, pin access and the spine's own logic, and this is why we start the spine at 100 µm.
The macros take 4,490 µm² and the top's cells 11,107 µm² at their first synthesis, more with the rebid arbiters, so they fill under a third of a 598.6 x 100 µm spine and its width is still set by wires.
The first global route's congestion map sets the final width.
At 100 µm with 10 µm channels the top's first global route left 681 overflows over the spine's west end and the channels beside partitions 0 and 1, so the spine went to 120 µm and the channels and the west margin to 12 µm, the most a channel may take, and that top routed globally without overflow (``runs/top_floorplan.rst``).
With the west pins along the whole west edge, the buffers of the fabric ports in front of partitions 0 and 4 sat in the 12 µm west margin, and the top's global route after its clock tree overflowed there by 4,636 (run route_top_3).
The west pins now stay beside the spine, which is 150 µm to hold them, and the top's global route has no overflow (run route_top_4, ``runs/link_budget_levels.rst``).

A bus that turns into a 12 µm channel runs north or south on M5 and M7 (250 and 187 tracks).
The buses of ports 1 and 5 climb to their band on M7, which is free over the partitions, so they do not crowd the west channel.
Clock nets above the leaves route on M4 to M6 inside a partition and on M6 and M7 at the top, and leaf nets take the signal layers.
The trunks have double spacing at the default width, because the kit's width tables on M4 to M7 allow no double width.

Timing budgets
--------------

Boundary between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal between a partition and the top leaves a flop and enters a flop.
Each such path gets 350 ps inside the partition and the other 650 ps at the top.
The partition's constraints therefore put 650 ps of input and output delay on every port that faces the top.
Each level applies the 30 ps setup uncertainty within its own share, so a partition path has 320 ps.
In flat timing the top's share must also absorb the skew between the levels (80 ps, see the clock trees), which leaves it 540 ps.

The longest carry at the top runs from the fabric stage to partition 3's west pins, about 390 µm east and 80 µm north.
Repeated wire at 0.55 to 0.85 ps/µm takes 260 to 400 ps, and with 90 ps of clock-to-output at SS the path needs at most 490 ps of the 540 ps.
The split moves once the first top route shows the real wire delays.

The minimum delays are set from the skew between the levels and not from the 100 ps limit across all levels.
At FF a flop's clock-to-output is at least 35 ps, its hold time is up to 15 ps, and the clock of a flop in one level can be up to 80 ps later than in the other.
The partition's inputs from the top therefore carry a minimum input delay of 35 - 80 = -45 ps, and its outputs a minimum output delay of -(80 + 15) = -95 ps.
Boundary hold is then repaired inside the partition, in its own budget, and none of it lands at the top.

Each boundary path then needs about 70 ps (input) or 105 ps (output, with the flop's own 35 ps) of delay at FF, two ``HB4xp67`` cells at 36 ps each.
At SS the same two cells take 146 ps, so an output path needs 90 + 146 + about 20 ps of wire, 256 ps of its 320 ps.
Covering the whole 100 ps allowed across levels would need three cells per path and leave an output path 329 ps, above its 320 ps.
This is why the clock plan holds the skew between levels to 80 ps, and why boundary flops drive and take the pins directly with no logic in between.

Fabric and link ports
~~~~~~~~~~~~~~~~~~~~~

Fabric ports have 450 ps of input and output delay, and link ports 550 ps of input and 500 ps of output delay.
All of them are counted from the mean clock arrival at the registers, so the constraints add the mean insertion delay to each external delay.
The fabric stage sits at the west end of the spine within about 50 µm of its pins, and 1000 - 450 - 30 = 520 ps is ample for those paths.

The top's link pins lie 10 µm from the partition's outer pins.
The partition's link constraints add 10 ps to the top's figures for that crossing, 560 ps in and 510 ps out.

Link budgets between the levels
"""""""""""""""""""""""""""""""

Each link's data comes from the PHY together with ``lnk_clk_n``, so both levels count the link budgets from the clock's edge at their own pin, the partition at its ``lnk_clk`` pin and the top at its die-edge port.
Sign-off's port limits bind both levels, at least 550 ps for the latest input and 500 ps for the latest output, and no earliest input or output later than the clock's edge.
The partition's sign-off configuration times its link ports against the pin for that reason, and the top's ``lnk_clk_n`` reaches no register of its own, so it counts from the port in any case.

=====================  ==================================  ==================================
Bound                  Counted from                        Value in the partition's SDC
=====================  ==================================  ==================================
input, latest          the ``lnk_clk`` pin                 560 ps after it
input, earliest        the ``lnk_clk`` pin                 30 ps before it
output, latest         the ``lnk_clk`` pin                 590 ps before the next edge there
output, earliest       the ``lnk_clk`` pin                 0 ps after it
=====================  ==================================  ==================================

The inputs' 10 ps over the specification's 550 ps are the top's port buffer and its wire to the partition's pin, and the earliest input allows for the top's clock wire reaching the partition's pin up to 40 ps after the port.
The outputs' 590 ps are the specification's 500 ps at the die edge, about 40 ps of the top's ``lnk_clk_n`` wire from its port to the partition's pin and about 50 ps of the top's port buffer, so a link output leaves the partition's pin within 380 ps of the pin's clock edge at SS, its clock tree included.

The hold delay that the link tree asks for, about its insertion at each corner, sits inside the partition, on the branch from the input pin to the link flops.
The latest input gains the same insertion on its capture edge, so an input has about 410 ps less its delay cells between the pin and a flop at SS.
A first budget counted the latest input from the link flops and the earliest from the pin, and left little more than 100 ps for that branch (``runs/link_window.rst``).
A second counted both input bounds from the link flops and put the hold delay at the top, between its port buffers and the partition's pins; the top's own timing was met, but flat timing, which counts from the link flops, missed setup by 250 ps on ``lnk_srsp_ready_1``, because the top's delay cells then stood in the latest input's path as well (run route_top_5).

The clock trees of both levels are built from LVT buffers, which shortens the link insertion and with it the hold delay at the top and the link outputs' path.

Request crossbar
~~~~~~~~~~~~~~~~

The crossbar takes two cycles, both wholly in the top.
In the bid cycle the bank number runs from the spine buffer to the bank's arbiter and into the grant register.
In the request cycle the granted request runs from the spine buffer through the bank's 8:1 mux, selected by the grant register, into the bank input register.
The longest run, from the buffer beside ``u_port_0`` to bank 15, is about 500 µm.

========================================================  ==========
Item at SS, either cycle                                  ps
========================================================  ==========
clock-to-output of the spine buffer                       90
repeated wire, 500 µm                                     275 to 425
arbiter (bid cycle) or 8:1 request mux (request cycle)    300 to 365
setup of the grant or bank input register                 35
uncertainty                                               30
total                                                     730 to 945
========================================================  ==========

The 300 to 365 ps was first estimated for arbiter and mux together in one cycle, and it is kept here for the arbiter alone, because the arbiter now also works out the last cycle's outcome at all sixteen banks.
This leaves at least 55 ps for OCV and clock skew within the top, which is tight, and there is no top timing with wires yet.
The answer returns in two cycles with a register in the spine beside the partition, so neither of its halves is longer than these paths.

Bank loop
~~~~~~~~~

The macro has only a typical timing view, so its 218 ps clock-to-output and 50 ps setup carry a 10% derate.
The logic and wires carry 5% OCV.

=================================================  ===
Item at SS                                         ps
=================================================  ===
macro clock-to-output, 218 ps + 10%                240
bypass mux, compare and new-word mux, 400 ps + 5%  420
macro setup, 50 ps + 10%                           55
setup uncertainty                                  30
total                                              745
left for wires between macro pins and bank logic   255
=================================================  ===

The loop is the same macro's read clock to its write inputs, so the 40 ps lead of the macro clock (below) drops out.
The pin edges of a pair face the bank logic, which keeps those wires within about 20 µm.
The path from the update register through the bypass into the macro loses the 40 ps lead, but it starts with a 90 ps flop instead of the 240 ps macro, so it is the shorter of the two.
These figures rest on the macro's typical-only view and are estimates.

Clock trees
-----------

``core_clk`` enters at the middle of the north edge, in the channel between ``u_port_1`` and ``u_port_2``, and every partition takes it at the middle of its inner edge.
The top brings the clock to the eight partition pins over branches of equal length and then delays its own registers to the partition flops' mean arrival, so both levels see the clock around one figure.

===================================  ===========================  ==============================
Tree                                 Insertion delay at SS        Skew at SS
===================================  ===========================  ==============================
``core_clk``, trunk to the pins      about 300 ps                 equal wire to every pin
``core_clk`` inside a partition      about 250 ps from its pin    40 ps
``core_clk`` at the top's registers  the partition flops' mean    40 ps
``core_clk`` across both levels      600 ps at most               80 ps planned, 100 ps limit
``lnk_clk`` inside a partition       350 ps at most from its pin  80 ps
===================================  ===========================  ==============================

Partition tree
~~~~~~~~~~~~~~

Inside a partition, about 8,000 flops at about 20 per leaf buffer (at the 60 ps clock slew limit) need 400 leaf buffers.
Three more levels with a fanout near 7 and the clock gates make about five stages, 45 ps each at SS, which with the wire from the inner pin is about 250 ps.
From the middle of the inner edge the far corners are about 137 µm of wire away, where a pin at the west end left about 205 µm.
The tree builder makes every stage of it from LVT buffers, and its nets above the leaves route on M4 to M6.

Trunk at the top
~~~~~~~~~~~~~~~~

The top's trunk is built by our own script (``flow/clock_trunk.tcl``) before the tree builder runs.
A ``BUFx16f`` LVT beside the port drives the wire down the channel to a split on the spine's center line (x = 304.32 µm, y = 153.63 µm).
From the split the branches run east and west to the centers of the two column pairs, then to each column, and finally north and south to the column's two partition pins, so every pin lies about 297 µm of wire from the split and about 450 µm from the port.
Every node drives each child branch with a buffer of its own, so the branches of one level carry the same load, and each partition pin has a buffer 1.5 µm inside the spine.
Edges longer than 130 µm get repeaters at equal spacing, which gives seven ``BUFx16f`` stages from the port to every pin.
The distributed delay of the wire on M6 equals the 18 ps of a stage at about 133 µm, the spacing of least delay per micron, and at 130 µm a stage takes about 0.41 ps a micron at SS with a slew near 60 ps.
We plan about 300 ps for the trunk, which with the partition's 250 ps leaves 50 ps of the 600 ps.

The first trunk of the top started at a west port and ran along the spine with a tap at each partition column, so partition 3's pin lay 566 µm from the port.
At about 0.5 ps a micron that trunk alone took about 420 ps, which ruled out the 600 ps target (``runs/top_clock_trunk.rst``).
Routed and timed flat, that tree reached the registers of both levels after 533.5 to 706.2 ps at SS with 172.7 ps of skew (final_top_7 with route_port_8, ``runs/top_late_vt_s13.rst``), and the clock pins then moved to the north edge and the partitions' inner edges (review row C1).

Clock nets that drive no register, the trunk and the builder's upper levels, route on M6 and M7 only, and the stage estimates their wires on M6 for horizontal runs and M7 for vertical ones.
Leaf nets take the signal layers, so they keep their pin access around the flops.

Registers of the top
~~~~~~~~~~~~~~~~~~~~

Each of the top's registers and clock gates joins the column nearest to it in x.
A column has two taps, one for its registers and one for its clock gates, because a gated register sees its clock later by the gate and the gate's own tree.
The tree builder works only below these taps and the clock gates, with clusters of 12 registers within 50 µm.
``flow/clock_balance.tcl`` then brings the top's registers to the partition flops, reading late arrivals of the rising edge at SS on estimated wires:

#. Every leaf driver whose registers see more than 60 ps of clock slew at SS goes up in size, two sizes when it is far over.
   Sign-off limits clock slew to 60 ps at TT, and on the top's leaf nets the slew at SS ran about 1.45 times that at TT (run cts_top_9), so 60 ps at SS is about 41 ps at TT.
#. A register that the builder left on an upper net over the slew limit moves to the nearest leaf net within 40 µm below the same clock gate.
#. The macro clock pins join their bank's register tree (below).
#. The target is the partition pins' mean arrival plus the partition flops' mean latency at SS, which the stage reads from the partition's routed report (``build/uwt_port/reports/7_clock_latency_SS.txt``) and which it refuses to run without.
   If a tap is already later than that, its mean becomes the target.
#. Delay buffers (``BUFx4`` RVT, about 38 ps each) go ahead of the partition pin buffers until the pins sit at the target less the partition's latency, and ahead of the taps until their registers' mean reaches the target.
#. Trim buffers (``BUFx2`` LVT, about 21 ps) go ahead of taps, clock gates and leaf drivers whose registers are still early.
   A group that arrives late stays late, since only delay can be added.

The partition's latency report is made by the partition's own final timing, so the top's clock tree stage depends on the partition having been routed first.

The macro clock pins take the clock about 40 ps ahead of their bank's registers.
This lead lets the macro's input hold be met by skew rather than by buffers, and it is not counted as skew.
Each macro's two clock pins get a ``BUFx16f`` of their own, on the net above the leaf driver of the nearest register of the same bank that no clock gate feeds.
The buffer's input then climbs the builder's tree to the net whose lead comes nearest to 40 ps, but never onto a tap or the trunk, whose nets it would load.
Macros join before the taps are delayed, because their buffers and wires slow the registers' upper nets, and a macro that still leads by more than 40 ps and half a trim buffer gets trim buffers ahead of its own.

The skew between the levels comes from 40 ps inside a partition, 40 ps among the top's registers and the match of their means.
We hold the means within 40 ps of each other, which gives the 80 ps between levels that the boundary budget needs, 20 ps inside the 100 ps limit.

The tree from the north pin has so far run only as trials at commit 15be301, which were not routed and are not recorded.
On estimated wires after the tree (run cts_top_10, on the routed partition's views), the trunk reaches the partition pins after 267 to 275 ps at SS, the top's registers see the clock after 508.2 to 579.9 ps and the partition flops an estimated 486.8 to 535.1 ps, so 93.1 ps apart across both levels.
The routed and flat figures will come from the closure run, which routes both levels with it (``runs/top_clock_north.rst``).

Scan and the link clock
~~~~~~~~~~~~~~~~~~~~~~~

Each ``lnk_clk_n`` enters at the die edge beside its partition and reaches the partition pin across the 10 µm strip.
The link side is about 1,150 flops in a strip along the outer edge, so two levels of buffers and the clock gates (about four stages, 200 ps) reach it well within 350 ps and 80 ps of skew.

In the shift mode every scan output must leave a ``core_clk`` flop, because the top times its shift outputs from the spine registers' mean arrival.
Chain 3 of a partition therefore runs from its link flops through a lockup latch to the northernmost core flops (``flow/stitch.tcl``), as the Interface specification gives under "Ports of ``uwt_port``".

Hold
----

Hold is met at SS, TT and FF, with hold buffers under 8% of cell area in a partition and 10% at the top.
The figures below are at FF, where hold is worst.

==================================================================  ===
Partition                                                           µm²
==================================================================  ===
budget, 8% of 4,573 µm²                                             366
boundary to and from the top, 467 pins x 2 ``HB4xp67`` x 0.102 µm²  95
link inputs, 100 pins x 2 ``HB4xp67``                               20
left for scan shift paths and short paths inside                    251
==================================================================  ===

A link input has no minimum delay beyond the mean clock arrival, and a link flop can see the clock 40 ps after that mean.
With 8 ps of uncertainty and 15 ps of flop hold it needs 63 ps, which two cells give.

============================================================================  ==============
Top                                                                           µm²
============================================================================  ==============
budget, 10% of the top's cell area (11,107 µm² at its first synthesis)        1,110 at least
macro inputs, 1,280 pins                                                      0 planned
fabric stage                                                                  0 planned
boundary to the partitions (repaired inside them)                             0
left for scan shift paths, spine short paths and macro pins that fall short   1,110 at least
============================================================================  ==============

A macro input needs its 50 ps hold plus the 10% derate and 8 ps of uncertainty, 63 ps.
Its launching bank register gives at least 35 ps and the 40 ps clock lead gives the rest, with 12 ps to spare, and delay cells are allowed where OCV takes that away.
A fabric input register clocked 20 ps ahead of the mean needs only 3 ps of path, which the wire from the pin gives.
A fabric output register at or after the mean launches at least 35 ps after it, against the 8 ps needed.

Threshold voltage mix
---------------------

Synthesis maps to RVT cells, and SLVT cells are swapped in only where a path misses at SS.
The bank loop is the one place we expect it.
Sixteen banks of about 300 cells of loop logic (bypass mux, tag and owner compare, parity check, new-word mux and answer) come to 4,800 cells.
Even if every one of them were SLVT that is 9% of the top's 52,000 cells, well under the 35% limit.
The crossbar is expected to close in RVT by the estimate above, and nothing in a partition is expected to need SLVT.

Power grid and IR drop
----------------------

Static drop is limited to 3% of the supply on each rail.
The drops of the two levels add, so we share the limit as 1% inside a partition and 2% at the top, 6.3 mV and 12.6 mV at 0.63 V.
The top takes the larger share because it carries the whole die's current across 607 µm, while a partition's current reaches its cells from straps spread over its own 137 x 69 µm.
Each directory macro is taken at 3 mW, so the sixteen macros draw 48 mW, 76 mA at 0.63 V, all of it in the spine.
The top routes to M7 and joins the partitions' M6 supply pins from M7.
The partitions' power comes from the workload run's activity.

Throughput
----------

The workload run offers every port one write per cycle, as streams of consecutive lines spread over both planes with skew up to the window.
It adds one snoop per 512 cycles per port, completes writes after 400 to 600 cycles, and runs ``lnk_clk`` 300 ppm slower than ``core_clk`` on half the ports.
It prints ``FIGURE write_rate_permille N``, where N is the slowest port's write headers leaving the merge per 1000 core cycles over at least 2,000 cycles after warm-up.
N must reach 980.
The bound is the goal ``bench_write_rate_permille``, which sign-off's goals check judges.
The run itself fails only on a functional error, so that its activity still serves power, IR drop, coverage and the gate-level runs while the rate misses.

The target is not met and stays open.
With a round-robin arbiter in each bank the run measured 949 per mille.
With the present priority, in which a request that lost bids again first and every bank uses the same rotating priority, it measures 977 on the default seed in sign-off's bench run (mut_top), and 977, 977, 979, 978, 972, 977, 977 and 977 over seeds 1 to 8 in the same build.
A build with another set of files schedules the bench's random draws differently, and the build without sign-off's probes gave 975 to 981 over the same seeds.

The run has no floor of its own below the goal.
Sign-off's mutants of the bank arbiter, the request issue and the spine buffer are all caught by other runs (``skew``, ``bank``, ``repeats`` and ``loss``), and two further changes to the arbitration, bank priority without the rule for lost bids and a spine buffer that holds back the next request to a bank behind a granted one, left the rate at 977.
A floor set below the spread of 972 to 981 would therefore catch nothing that the other runs miss.

A port has one request slot per cycle, and at line rate its writes need all of them, so every slot taken by something else is a write lost from the figure.

==================================================  ========  ===============
Slots lost per 1000 cycles, slowest port            Planned   Measured
==================================================  ========  ===============
lost bids at the banks                              about 5   about 15
snoop claim and free                                3.9       about 4
looks, the slower link and other causes             2.3       about 5
total                                               about 11  about 24
==================================================  ========  ===============

The plan counted on streams that step through the banks one per cycle, so that two streams meet only after one has slipped onto the other's phase, and a meeting costs the loser one slot and moves the two apart.
In the run the lost bids come mainly from stream starts.
A stream that starts, or restarts after the merge or a snoop slot held it, lands on a bank phase that another stream already occupies, and with one bid per port per cycle each lost bid costs a whole slot.
Bidding again first and the shared priority keep a loser from losing a second time to a new request, which took the figure from 949 to 976, but they cannot stop the first loss.
A further gain needs a second bid per port per cycle or more banks, and either one is an architecture change that has not been made.

Repeats (claims sent again and looks after the first) are capped at one slot in four.
No write rate is specified while claims are held, beyond repeats taking at most one request slot in four.
The workload stays far below the cap, because the claim is normally gone by the first look.

A port holds eight credits, and a credit comes back when its request is granted, a few cycles after it is sent.
Eight credits therefore keep one request per cycle going with several to spare for lost bids.
A write waits 8 cycles from the merge to its answer, so about 9 of the 16 answer queue entries are busy at line rate, and the other 7 absorb lost bids and short link stalls before the merge stops.

A change of plane skew is not in this count.
A plane that falls k cycles further behind holds the head for up to k cycles, so the figure also depends on how often the workload's skew grows.

Sizes and cell counts
---------------------

At RTL freeze the planned sizes were corrected to the synthesized ones.
A partition stays planned at 23,000 cells and synthesizes to 25,081 at ``MERGE_DEPTH`` 8.
The top is planned at 110,000 cells, twice the 55,308 logic cells of its own synthesis, where the first estimate was 18,000.
Logic cells are the kit cells less buffers and tie cells, which is what sign-off's size check counts, and it accepts up to 1.5 times the planned figure.
On the partition's netlist ``signoff run signoff/uwt_port.toml --only size`` counts 23,128.
For the top, sign-off run signoff_top_6 (commit c97d190, the same RTL) counted 55,308, the flat report's 60,948 cells less 5,638 buffers and 2 ties.
Sign-off's limits carry 46,000 cells for a partition (twice the estimate) and 110,000 for the top.

=======================  ==================  ========================================================  ==================================
Figure                   First estimate      Result                                                    Set by
=======================  ==================  ========================================================  ==================================
``MERGE_DEPTH``          16, within 8 to 20  8                                                         runs/synth_first.rst
cells of a partition     23,000              25,081 synthesized (23,128 logic cells)                   ``make synth-uwt_port`` on bdf1ac4
cells of the top itself  18,000              60,948 synthesized (55,308 logic cells), planned 110,000  ``make synth-uwt_top`` on bdf1ac4
partition outline        120 x 60 µm         137.16 x 68.58 µm (core 135.0 x 66.4 µm, 51.0%)           synthesized area at 52%
spine width              100 µm              150 µm, with 12 µm channels                               runs/link_budget_levels.rst
boundary split           350 ps and 650 ps   not yet set                                               first top route
=======================  ==================  ========================================================  ==================================

``MERGE_DEPTH`` is chosen within 8 to 20 to bring the partition nearest 23,000 cells.
In the first synthesis the partition came to 24,721 cells at depth 8 and 27,379 at depth 16, so depth 8 was taken.
Every depth in that range is accepted and a deeper window tolerates more skew.
No cell is added or removed anywhere to reach a size, and the counts below are what the specified function takes.

The first estimates counted too little storage, since the Interface specification fixes more stored state than the plan assumed.
In a partition it is the merge window, the 16-entry answer and hold queues, the four link FIFOs and the 16 snoop slots, which hold 86% of its flops (6,880 in the table below).
At the top the first estimate left out the registers and skids of the 32 fabric channels (the fabric stage's 4,096 flops) and the spine buffers, eight entries for each port (4,280 flops).
The bank arbiters take 17,620 cells, since each holds an 8:1 request mux and works out the last cycle's outcome at all sixteen banks.

Cells by unit
~~~~~~~~~~~~~

The tables below are generated by ``scripts/unit_cells.tcl`` on the RTL of commit bdf1ac4, with ``LEVEL=uwt_port yosys -c scripts/unit_cells.tcl`` (and ``uwt_top``) after ``make synth-uwt_port`` and ``make synth-uwt_top``.
The script runs ``flow/synth.tcl`` with all of its settings, except that Slang keeps the hierarchy, synthesis optimizes across it (``-hieropt``) in place of flattening, and the flow stops before its reports.
Every kit cell then counts to the unit of its module, once per instance.
Clock gates, synchronizers and the fabric channels count to the unit that instantiates them, and the hash stage has three instances, two in the answer queue and one in the snoop slots.
The last rows compare the sum with the flat flow's own report.
Buffers are ABC's fanout buffers and the flow's feedthrough buffers, and the hash stage's 105 are the tag bits that pass straight through it, which are wires in the flat netlist.

Port partition (``uwt_port``):

==========================  =========  =======  =======  =======
Unit                        Instances    Cells    Flops  Buffers
==========================  =========  =======  =======  =======
plane merge                         1     3645      744      322
hash stage                          3      160        0      105
answer queue                        1     2949     1453      186
snoop slots                         1     5307     1670      413
hold queue                          1     3368      875      229
request issue                       1      432       65       33
link FIFOs                          4     5462     2138      372
fabric response                     1     1022      202       82
counters                            1      775      155       39
input skid buffers                  4     2338      540      174
the rest                                   334      141        6
sum of the units                         25792     7983     1961
flat flow                                25081     7971     1951
difference                                +711      +12      +10
==========================  =========  =======  =======  =======

Top (``uwt_top``, the partitions and the 16 directory macros apart):

==========================  =========  =======  =======  =======
Unit                        Instances    Cells    Flops  Buffers
==========================  =========  =======  =======  =======
fabric stage                        1    18754     4096     2225
configuration decoder               1     1754      420      116
spine buffers                       8    14536     4280     1064
bank arbiters                      16    17620     1824     1825
answer relays                       8     1856      232      136
directory bank logic               16    10896     1904      800
the rest                                    56       20        4
``uwt_port``                        8
``fakeregfile_128x64``             16
sum of the units                         65472    12776     6170
flat flow                                60948    12776     5638
difference                               +4524       +0     +532
==========================  =========  =======  =======  =======

The bank arbiters and the answer relays make up the request crossbar.
Each arbiter holds its bank's 8:1 request mux and input register, and each relay holds one partition's answer lane and its copy of the configuration.
The directory bank logic is the compare, bypass and update logic around each macro.

The units add up to 2.8% more than the flat partition (711 cells) and 7.4% more than the flat top (4,524 cells).
The difference comes from the boundaries themselves, because synthesis and ABC above all work on each module alone here and on the whole level at once in the flat flow.
With every boundary dissolved (``MERGE_UNITS='*'``) the script gives 60,827 cells for the top, 0.2% under the flat flow.
Dissolving the spine buffers, arbiters, relays and banks into the top takes 1,823 cells off the sum, and the fabric stage with the decoder 717, so the gap is spread over the units rather than held at one boundary.
A unit's figure can therefore lie a few percent above its share of the flat netlist.
The flops agree exactly at the top, and the partition's flat run merges 12 flops that are duplicated across unit boundaries.
The script fails when the sum lies more than 10% from the flat count or the flat report is missing.

Verification
------------

The message protocol and the bank pipeline are checked in Murphi before the RTL of the directory and hold paths, and ``make model`` runs both models (``uwt_messages`` and ``uwt_bank_pipeline``).
The testbench is written from the Interface specification and this plan, checks every port against a reference model, and runs each reset alone in mid-traffic with an access in the first cycle after it ends.
Its runs are ``test=workload``, ``holds``, ``skew``, ``loss``, ``bank``, ``core_reset``, ``link_reset``, ``config``, ``latency``, ``random`` (seeds 1 and 2) and ``repeats``.
The ``repeats`` run holds claims with a slow host and checks the hold queue's room, the write rate under the repeat cap (at least 740 per mille against the 750 it leaves), the release of held completions after the claim goes, a snoop flood into full slots and the stale slots after a link reset.
While two other ports stream writes against the cap, port 0 takes sixteen marked completions at once, one per bank, after the host has answered the claims that their writes met.
Their looks are first looks and not repeats, so the completions must leave over at most 20 cycles more than they took to arrive on ``lnk_cpl``, where looks held to one request slot in four would need at least 60.
In sign-off's bench runs of both levels (signoff_mut_s15 and signoff_top_s15) they arrived over 20 cycles and left over 21, and with the partition's mutant 92, which marks every look of the hold queue as a repeat, they arrived over 19 and left over 60.
The run ends with the turns of due repeats.
Port 2 has twelve claims and six looks sent again at once, and the host frees their sets one every 40 cycles, the looks' first and then the claims' from the highest slot down.
A repeat is due within about 40 cycles of the free, takes its turn within 128 and needs about 30 more to reach the fabric, so each snoop and completion must leave within 200 cycles of the answer that freed its set.
The bench cannot count the repeats sent while one is due, because it sees only the top's pins and sign-off refuses a bench that reaches inside the design.
While the RTL chose claims lowest slot first and ahead of looks, the phase failed with 290 cycles for a snoop and 554 for a completion (sign-off bench run bench_top).
With the repeat turns (commits c0aedde and 90a8725, merged with the bench in 8bb175f) it passes, with at most 42 cycles for a snoop and 38 for a completion in run signoff_mut_s15.
The ``link_reset`` run ends with claims answered hit across a short link reset.
Port 7 holds a line's set with a claim that the host does not answer, and ports 0 to 6 in turn each take a snoop on the line and then a link pulse that the port's core side sees as two cycles of reset, 0 to 55 cycles after the snoop is taken over the eight rounds, so that some pulses fall inside a claim's flight.
Once the host frees port 7's claim, none of these snoops may reach the fabric, since a claim in flight at a link reset that is answered ``hit`` is not sent again (``tests/cases/link_pulse_stale_hit.txt``).
A snoop slot that sends such a claim again once the reset has ended fails the run with 7 to 9 stale snoops on the fabric over seeds 1 to 6 (``runs/stale_hit_s19.rst``).
The ``workload`` run ends on its functional checks and prints its write rate, which sign-off's goals check judges (see "Throughput").
Three counterexamples of the protocol models are replayed from the pins as phases of existing runs.
The core reset after a claim, with a write to the claimed set as the bank's first request, is a phase of ``core_reset``, and both link resets with requests in flight are phases of ``latency``, whose link clocks run at the core clock's rate.
The first of these catches a bank whose update register keeps its valid bit through the reset.
The link reset cases check the outcomes that the specification gives, but in this RTL an entry dropped at the reset is taken again only after its old answer is back, so a queue that frees its entries at once passes them too.
The back-to-back sequence of the bank model is a schedule of grants in consecutive cycles, which the pins cannot place, because the specification fixes no latency from a pin to a grant, and it is not replayed.
The design review table lists the run that covers each finding and its present status.

CI (``scripts/ci.sh``) starts sign-off's function groups of both levels (lock, design, bench, coverage and mutants, four jobs each) in the background and runs the flow steps beside them.
The flow steps take the partition through placement, run the floorplan check on it and on two doctored copies that it must reject (a fabric pin moved north, a scan flop cut off ``scan_en``), run sign-off's early checks on the placed partition and on the top's synthesized netlist, and end with the four-state simulation.
The CI run at commit 7dffe95 took 19 min 39 s and passed every step but the partition's early run, whose sdc check failed on the plane header and snoop response inputs.
At that commit the partition's sign-off configuration still gave those inputs the common boundary budget, and since commit f5ab582 it gives them their own, as the constraints do (at least 50 ps and at most 800 ps outside the partition).

On a copy of the RTL with the repeat turns (CI at commit 8cd84e4), the function groups reached 100% of lines and branches at both levels.
Sign-off's mutants were caught 27 of 30, and 20 of 20 in control logic, at the top, and 30 of 30 and 18 of 20 in the partition.
The groups took 14.9 minutes at the top and 7.8 in the partition, against about 5 minutes each with coverage alone, which is why they now run beside the flow steps.

In the partition, run signoff_mut_s15 (``--only lock,design,bench,coverage,mutants``, four jobs, 13 minutes) catches 30 of 30 mutants and 19 of 20 in control logic, and one further control mutant was proved equivalent and replaced.
Before the first look burst was added, mutant 92 also survived (run signoff_mut, 18 of 20).
The remaining survivor, 90, lets a hold queue entry take the step of an answered look in any state (``answer_here`` stuck at 1 in ``rtl/uwt_hold_queue.sv``).
The top answers every request exactly once, so an answer names a hold queue entry only while that entry's look is in flight, and the mutant then behaves as the design does.
Sign-off takes the partition with its ``rsp_`` inputs free and cannot see this.
``runs/link_budget_levels.rst`` (section "Sign-off of the partition") gives the argument, with a monitor for answers to entries whose look was not in flight that never fired over the twelve runs on the mutated RTL.

Besides sign-off's own checks, the project runs a scan shift simulation through every chain of both levels (``scripts/scan_shift.sh``), a four-state reset simulation in Icarus (``scripts/four_state.sh``), flat timing of the whole hierarchy (``scripts/flat_timing.sh``) and a check of the hold-buffer area, the SLVT share and the utilization (``scripts/check_targets.tcl``).
``make signoff`` builds both levels and runs the command and these scripts.

RTL freeze
----------

The RTL is frozen at commit 6a7cacd.
The last changes were the top's reset tree and registered start-up flag, which the first top placement's global route called for, and the start-up credit fix (review row L6).
Coverage runs in CI from here on.
At the freeze, flat timing and the top's routed timing had not yet run, so they could still call for a change, and every later RTL change needs a reason from a report, a review or a failing test.

Changes after the freeze:

==========  ==============================================  ==========================================================
Commit      Change                                          Reason
==========  ==============================================  ==========================================================
8d1f2d3     The fabric stage's output, skid and snoop       The top's clock tree stage missed setup by 348 ps at SS
            response words load through enables on free     on those gates' enables (run cts_top_6). Their enables
            flops, not through clock gates.                 follow ``out_ready`` or ``fab_srsp_valid`` in the same
                                                            cycle, and a gate takes its enable several hundred
                                                            picoseconds before its registers see the clock.
bdf1ac4     The snoop slots search for a free slot from     A bench check written from the Interface specification
            the one after the slot handed out last.         ("Snoops") found 47 of 53 snoops out of turn, since the
                                                            slots handed out the lowest free one (review row L9).
c0aedde     Claims sent again are taken in slot order from  A host that holds several lines for long kept slots 0 to
            the one after the slot sent again last, and a   3 repeating, and under the cap of one request slot in
            claim and a look that are both due take turns.  four they took every repeat slot, so a higher slot's
                                                            claim, and every look, could wait without bound
                                                            (Interface specification, "Completions"). A model of
                                                            16 claims and 16 looks answered ``hit`` for ever saw
                                                            7,496 cycles of wait before the change.
90a8725     The snoop slots and the hold queue pick a       With two repeats in flight, the older could come round
            repeat only while neither their choice          again ahead of one that fell due after the second was
            register nor the request register holds one.    picked, and the same model saw 33 repeats ahead of a
                                                            due one against the specified 31. With the change it
                                                            sees 31 and a longest wait of 127 cycles.
6cb935c     Every ready flop at a port (partition plane,    A bench check of the Interface specification ("Resets")
            snoop, completion and snoop response inputs,    found each such ready still high at the first edge after
            the top's plane and snoop response channels)    its reset fell between two edges, so the item taken there
            clears asynchronously with its synchronized     was cleared with its stage and lost. Gating the pins
            reset.                                          instead (6cb3c06) put the reset's buffer tree into the
                                                            link outputs' budget (-113.5 ps at SS after global route).
6cb3c06     The top flags each port's plane 0 hold behind   Writes that the fabric offered without skew were declared
            a configuration packet on the new partition     lost while a packet waited for the decoder (a second
            input ``fab_pl0_held``, and the merge does not  packet, another port's counter read, a stalled
            count the flagged cycles, delayed by two,       ``fab_rsp``): 2 heads per port for two back-to-back
            toward a loss.                                  reads, and 44 over eight ports for one counter read on
                                                            each.
ed5df66     ``fab_pl0_held`` is high only while the         With the flag taken from the stage's holding register, a
            packet waits for the decoder in the plane 0     read in the skid register behind a write that the port
            stage's output register.                        did not take paused the merge in every cycle, so a lost
                                                            head was never declared lost and plane 0 stopped for
                                                            good (three writes ahead of the read, bench
                                                            ``test=config``).
==========  ==============================================  ==========================================================

