Clock trunk of the top
======================

Runs: ``flow/cts.tcl`` with ``flow/clock_trunk.tcl`` and ``flow/clock_balance.tcl`` on the top placed as run place_top_4 (below), against the partition's early views, OpenROAD at 8 threads (4 in the scratch sessions), SS corner with the clock wire model on M5 (19 ohm/um, 0.17 fF/um).
The first tree of the top (runs/top_cts_first.rst) put the partitions and the top's registers on one tree and reached the registers after 764 to 1,235 ps.
The figures here come from the stage's own log lines (FLW-0190 to FLW-0203) and from ``report_clock_latency`` in ``build/uwt_top/reports/5_cts.rpt``.

Placement ahead of it
---------------------

The top was placed again (run place_top_4) because the partition's early views were rebuilt from the partition's present clock tree stage.
Its placement reports +2.4 ps of setup slack with estimated wires, where run place_top_3 had -25.5 ps, and the global route trial of the placement stage overflows by 161 (M7 160), where place_top_3 had 88 (M7 80).
The M7 overflow is from the unbuffered clock nets before the tree, as in place_top_3.

Trunk
-----

The trunk starts beside the clock port at the west edge, runs along the spine's centre line and has a tap at each partition column (x = 20, 169, 318 and 467 um).
At a tap, one buffer drives each of the column's two partition pins across half the spine (57 um).

===========================================  ====================  ============================
Trunk                                        farthest pin at SS    why
===========================================  ====================  ============================
BUFx16f RVT every 75 um, BUFx4 pin drivers   557 ps                52 ps a repeater; 48 ps on the
                                                                   57 um wire into a 20.5 fF pin
BUFx16f LVT every 149 um, LVT pin drivers    419 ps                81 ps a column (30 ps cell,
                                                                   40 ps wire)
===========================================  ====================  ============================

The repeated wire costs about 0.5 ps a micron at SS with the M5 wire model, and the farthest pin lies 566 um from the port along the trunk.
With the partition's own 327 to 373 ps, its flops then see the clock after about 780 to 830 ps, so the 600 ps insertion target cannot be met from a port on the west edge at SS.
This is listed as a miss with these figures.

Registers of the top
--------------------

With the tree builder alone on the top's 12,776 registers and 162 clock gates, rooted at the port, the registers saw the clock after 663 to 1,043 ps (scratch session).
The stage now hands each column's stretch of the spine (its region) to a buffer at the tap, runs the builder with ``-clk_nets`` on the four region nets and the 162 gated nets only, and then balances with delay buffers (BUFx4 RVT, about 28 ps each): the partition pins to the latest one, with a final trim by the size of each pin buffer; the regions' mean arrival and the partition flops' mean (pin plus 350 ps) to one target; and last each leaf net's registers, through delay buffers between the leaf net and its registers.

The first balanced tree (run cts_top_2, with the scripts of commit e5ee8e0 before the two fixes below) was judged after legalization and repair:

==================================  =================================
Figure                              cts_top_2
==================================  =================================
region means before the balance     412 to 447 ps
target                              752 ps, then 817 ps at the leaves
delay buffers                       2,322 (2,212 on leaf nets)
balance's own reading               794 to 949 ps
after legalization and repair       627 to 1,154 ps
setup WNS / TNS at SS after repair  -408 / -133,762 ps
hold buffers                        8,599, 871 um2 (7.36%)
==================================  =================================

Two faults made the balance's own reading wrong.
The delay buffers are added to the database directly, and their nets kept no wire estimate until the next ``estimate_parasitics``, so the balance read arrivals without the new wires.
The directory macros' clock pins (25 fF each) were then joined to nets that a BUFx4 delay buffer drives, which made their banks' registers late by up to 200 ps.
The balance now estimates the wires after each delay buffer on the pins and regions and after each pass over the leaves, and each macro gets a BUFx8 of its own on the net one stage ahead of its bank's registers.

The second balanced tree (run cts_top_3, commit e5ee8e0) read 738 to 887 ps at the top's registers (mean 765 ps) with the partition pins at 413 to 418 ps, from 1,237 delay buffers.
Before it was legalized, sign-off's rtl and equiv checks on the first tree showed that every directory macro had been joined to its bank's gated clock: the macro join took the nearest register of the bank, which could sit behind the bank's clock gate.
That run was stopped, the join now walks up through the buffers and passes over any register behind a clock gate, and the balance estimates the wires once a round instead of after every delay buffer.

==================================  =======================  =======================
Figure                              cts_top_3 (stopped)      cts_top_4
==================================  =======================  =======================
region means before the balance     441 to 611 ps            441 to 611 ps
target, then leaf target            735, 763 ps              735, 786 ps
delay buffers (on leaf nets)        1,237 (1,181)            1,713 (1,649)
top registers, balance's reading    738 to 887 ps            759 to 887 ps
partition pins                      413 to 418 ps            418 to 449 ps
==================================  =======================  =======================

The pins of cts_top_4 spread by 31 ps because the second alignment, to the target less the partition's insertion, comes after the size trim.
The partition's flops then see the clock at about 745 to 822 ps (pin plus 327 to 373 ps), and the top's registers at 759 to 887 ps, so the skew across both levels is about 142 ps on estimated wires, against 100 ps, and the insertion about 890 ps, against 600 ps.
The remaining spread at the top comes from the tenth of the leaf nets that arrive after the leaf target, which delay buffers cannot make earlier.

Timing after the tree
---------------------

After the tree and its repair (run cts_top_4), setup misses by 260 ps at SS (TNS -127,753 ps) and hold is met within 2 ps, with 9,259 hold buffers (7.93% of the cell area).
Two kinds of path lead the setup report:

.. code-block:: text

   u_port_7 (fab_pl0_ready) -> u_fabric.g_port[7].u_pl0.u_out_gate.gate/ENA   -136.5  (clock gating check)
   u_port_0 (lnk_clk_0)     -> lnk_out_data_0[10]                              -240.6  (output port)

The first runs from partition 7's ready output, 657 ps after its clock pin, across the die to a clock gate of the fabric stage at the west edge, whose own clock comes at the root of its gated branch, about 270 ps before the registers below it.
The second is a fault of the top's constraints: ``at_mean_arrival lnk_clk_0`` can only choose the partition's ``lnk_clk`` pin, the one clocked pin of that clock at this level, so the link ports' delays are counted from a point about 260 ps ahead of the partition's link flops.
The top's link port delays must add the partition's link insertion.

Global route after the tree
---------------------------

The route stage's first global route did not converge on the clocked top.
The first attempt (run route_top_1) was at its 22nd of 50 extra iterations after 35 minutes, about 1.5 minutes an iteration.
The second (run route_top_2) capped the extra iterations at ten and allowed the overflow that remained, but the router then repeated the ten iterations four times in 20 minutes and took the non-default rule off clock nets of the fabric stage (GRT-0273), so it too was stopped.
The routing layer derates are the partition's (M2 0.55, M3 0.40, above 0.20), and 1,754 clock nets carry the trunk rule, most of them the short nets of the delay buffer chains.

Three global route trials on the clocked top (run cts_top_4), each capped at ten extra iterations with the overflow allowed, showed where the time goes:

=========================================  ===============================================
Trial                                      Result
=========================================  ===============================================
trunk rule kept on 133 nets over 30 um     still repeating rounds of ten after 8 minutes
as above, lighter derates (M2 0.35,        still repeating rounds of ten after 8 minutes
M3 0.25, above 0.15)
no trunk rule                              finished in 332 s, overflow 741 (M7 415, M5 115,
                                           M3 85, M2 50, M4 44, M6 32)
=========================================  ===============================================

The rounds repeat while the router takes the rule off one congested clock net after another, so the rule is not the congestion's cause but makes each round a new one.
The overflow lies over the northern partitions and along the west edge, on the clock nets of the fabric stage (about 80 overflowed cells each), because the placer put 878 fabric stage cells and 3,267 of the 9,259 hold buffers in the 10 um strips between the partitions and the die edge, and their nets cross the partitions on M7, the only layer open above them, where the straps leave some columns without a track.
The hold buffers there sit on the link inputs, whose delays the top counts from the partition's clock pin (see the link budget above), so the two faults are one.
The next top placement needs the strips kept free of the top's logic, and the link budgets settled between the levels.
