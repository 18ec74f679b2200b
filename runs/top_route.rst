Top routed in detail, streamed and signed off for the first time
=================================================================

Runs of this record:

==============  ===========================  ======================================================
Run             Flow                         Stages
==============  ===========================  ======================================================
route_top_5     commit 1fe91d7               top global route, repair, second global route and
                                             detailed route, on the clock tree of run cts_top_7
final_top_1     commit 1fe91d7               fill, extraction, netlist, GDS, views and reports
final_top_2     commit ededb62               the fill stage again on the same route, with the
                                             supplies of dont_touch cells connected
signoff_top_1   commit 1fe91d7, signoff 1.6d the full sign-off run of the top, with ``--record``
==============  ===========================  ======================================================

The partition is that of run route_port_5 (flow of ac8aa78), and the top before the route is that of runs place_top_6 and cts_top_7 (``runs/link_budget_levels.rst``).
Routing used 12 threads and the other stages 8 or 4, as the flow fixes them.
Figures are at SS with the functional constraints unless a row says otherwise.

Cause and fix
-------------

In run route_top_4 the repair on global routes ran for an hour, and the incremental global route after it then stopped with GRT-0228, an edge usage counter that had wrapped to 65,535 against a limit of 3,300.
The route stage now repairs on the first global route's wires without the incremental mode at the top, writes the repaired placement to ``6_1_repair.odb``, and routes the whole design globally again before detailed routing.
The second global route took 2 minutes 14 seconds and left no overflow.

.. code-block:: text

   [INFO RSZ-0051] Resized 976 instances: 374 up, 0 up match, 0 down, 602 VT
   [INFO RSZ-0032] Inserted 1603 hold buffers.
   M4             2872225        927797           32.30%             0 /  0 /  0
   Total         15012854       2816376           18.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1781284 um

The repair's own estimate ended at -75.5 ps of setup with hold met, but on the second global route the top read -95.8 ps of setup at SS and -37.4 ps of hold at FF.
The new routes of the clock nets move the registers' clock arrivals, so the hold buffers placed against the first routes no longer cover every path.
The worst hold path is a scan path from ``g_bank[0].u_arbiter`` into ``g_spine[6].u_buffer`` with 110 ps of clock skew between two nearby registers.

Results
-------

==================================  ===============================  ===============================
Figure                              global route, after the repair   detailed route, extracted
==================================  ===============================  ===============================
setup WNS, TNS at SS                -95.8 ps, -26,514.9 ps           -71.2 ps, -2,232.0 ps
hold WNS, TNS at SS                 -0.5 ps, -1.1 ps                 +0.1 ps, 0
hold WNS, TNS at FF                 -37.4 ps, -4,776.9 ps            -23.9 ps, -1,004.2 ps
overflow                            0                                n/a
routing violations                  n/a                              24,632, 3,144, 1,852 after
                                                                     passes 0 to 2 (7,315 s)
==================================  ===============================  ===============================

The stage time of the global route, repair and second route was 4,077 s.
The violations left are mostly end-of-line keep-out on M2 (633) and spacing on M3 (199), with 104 shorts.
The top stops after three detailed routing passes, so that a run ends in bounded time.

The worst setup path runs from the crossbar's ``bank_grant[122]`` register into ``g_bank[15].request_tag[25]``, at the east end of the spine, through three repeaters.
It launches 701 ps after the clock edge and captures 626 ps after it, so 76 ps of clock skew is most of the miss.

.. code-block:: text

   701.3  701.3   clock network delay (propagated)
   155.2  856.5 ^ bank_grant[122]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
   ...
   17.3 1654.3 v g_bank[15].request_tag[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   625.6 1625.6   clock network delay (propagated)
   -71.2   slack (VIOLATED)

Fill, GDS, views and the project's own checks (final_top_1)
-----------------------------------------------------------

Fill, extraction, the netlist, the GDS (with the routed partition's GDS of run route_port_5), the views of each corner and the timing reports of each mode and corner were built by make.
The reports in ``build/uwt_top/reports/7_*.rpt`` read:

=======  =====================  =====================  =====================
Mode     SS setup, hold (ps)    TT setup, hold (ps)    FF setup, hold (ps)
=======  =====================  =====================  =====================
func     -71.2, +0.1            +98.0, -9.8            +168.7, -23.9
shift    +448.9, -291.2         +548.8, -224.2         +606.0, -193.7
=======  =====================  =====================  =====================

The shift mode's hold misses are all on link outputs.
The shift SDC counts every output from the top registers' mean scan clock arrival, about 720 ps, while the link outputs leave the partitions about 430 ps after the clock edge at the port.

``scripts/check_targets.tcl`` on the routed top:

.. code-block:: text

   standard cells     82119 cells,    11975.4 um2
   hold buffers        7640 cells,      732.7 um2
   hold-buffer area   6.12%        under 10.0%                      PASS
   SLVT share         0.00%        at most 35.0%                    PASS
   utilization        49.9%        reported only                    -

The scan shift simulation of the routed top's netlist with the routed partition's passes on all 36 chains (3,463 cycles), with the ten reset copies outside the chains.

Flat timing (``scripts/flat_timing.sh``, func at SS and FF, shift at FF, the clock targets at SS) reads every level's netlist and SPEF.
It reads much worse than the top alone:

=====================  ===========================  ===========================
Check                  top with partition views     flat
=====================  ===========================  ===========================
setup at SS            -71.2 ps                     -249.9 ps (TNS -481,901 ps)
hold at SS             +0.1 ps                      -46.1 ps
hold at FF             -23.9 ps                     -23.9 ps
=====================  ===========================  ===========================

The worst flat path enters at ``lnk_srsp_ready_1``.
With the partition's registers in view, the top's SDC counts that input from the link flops' mean clock arrival, 224 ps, while the top alone, with the partition as a block, counts it from the port.
The top's hold repair then put two HB4 delay cells (220 ps at SS) on that input, which leaves the partition's logic too little of the cycle.
The second group runs from the fabric stage into the partitions' plane inputs (-180.4 ps), where the top's registers are clocked 694.6 ps after the edge and the partition's 542.1 ps after it, and the partition's input hold buffer sees a 556 ps slew from the top's long wire.

The clock targets, flat at SS:

.. code-block:: text

   core_clk top registers              12776     550.8     730.6   179.7
   core_clk u_port_0 registers          6807     565.2     608.7    43.5
   core_clk all registers              67232     544.6     730.6   185.9  600/100    FAIL
   core_clk macro clock pins              32     586.2     715.6   129.4  600/-      FAIL
   lnk_clk_0 u_port_0 registers         1160     192.3     223.6    31.3  350/80     PASS

Both findings point at the same fix for the next top run: the top's registers must come earlier and closer together, and the two levels must count the link budget from the same point.

Sign-off (signoff_top_1)
------------------------

The first full ``signoff run signoff/uwt_top.toml -j 8 --record`` started at 00:57 on the layout of final_top_1.
Its DRC splits the top's GDS into 379 windows, and the run took 2 hours 5 minutes in all.
It ended SIGNOFF FAIL with 12 checks passing, and wrote its figures to ``runs/signoff.csv``.

==============  ========  ==============================================================
Check           Result    Figure
==============  ========  ==============================================================
lock            PASS      2 of 2
design          PASS      14 of 14
structure       PASS      7 of 7
equiv           PASS      6 of 6, with ``scan_en`` and ``scan_mode`` at 0
rtl             PASS      6 of 6
crossings       PASS      5 of 5
placement       PASS      4 of 4
parasitics      PASS      3 of 3
corners         PASS      11 of 11
sdc             PASS      30 of 30
constrained     PASS      19 of 19
exceptions      PASS      3 of 3
bench           OPEN      22 of 23, test=workload at 977 against 980 (pending)
coverage        OPEN      not computed while test=workload fails (pending)
size            FAIL      55,308 cells against 54,000
macros          FAIL      9 differences between the partition's early LEF, under the
                          layout, and its final LEF
grid            FAIL      3,696 supply pins of the link port buffers on no net
power, ir       ERROR     the workload run fails on the final netlist, so no activity
gatesim         FAIL      0 of 24, every run from the random starts (see below)
electrical      FAIL      slew up to 2.10 ns on ``scan_mode``, 179 pins over at SS;
                          ``scan_out[2]`` without a port buffer
slack           FAIL      36 of 45; setup -71.2 ps (SS), hold -9.8 ps (TT) and -23.9 ps
                          (FF), shift output hold -290.2 ps (SS)
lvs             FAIL      83 shorts
routing         FAIL      3 of 26 items; the twelve listed count 1,042 violations, 633 of
                          them end-of-line keep-out on M2, and two cut shorts
clocks          FAIL      5 of 10; core_clk port skew 93.1 ps at SS (at most 50 ps,
                          722 of 4,101 port registers over), clock slew 94.8 ps at TT
                          on 32 pins (at most 60 ps)
drc             FAIL      3 of 11 rule items; 98 faults on M4, M5, V3, V4 and V5
                          (M4 spacing 54, M4 bends 18, V5 spacing 15), which stock
                          blocks do not have
levels          FAIL      the partition's own report says FAIL
goals           ERROR     no write rate figure, since the workload run fails
mutants         FAIL      24 of 30 in all (80%, at least 85), with the bench of 1fe91d7,
                          which the run had compiled before the bench of 9138d15 was merged
==============  ========  ==============================================================

The gate-level runs fail from seeds 1 to 3 and pass from the all-zeros and all-ones starts.
Ports 2, 3 and 7 raise a link-side ready or valid at the second link clock edge of the first link reset (t=1,270 to 1,820 ps), which the bench forbids.
In these runs the partitions are simulated from their RTL inside the top's synthesized netlist, with Verilator's random initial values, while the partition's own gate-level runs (its netlists inside the top's RTL) pass the same check.
The cause was not found in this session.

A separate ``--only mutants`` run with the bench of commit 9138d15 passed: 27 of 30 in all (90%) and 18 of 20 in control logic (90%), where the bench of commit 1fe91d7 had caught 24 of 30 (80%, against at least 85%).
Two survivors are argued equivalent.
Survivor 1 clears the decoder's ``errors_group`` in every cycle out of reset, but its only source is a bank's parity error, and every word is written with its parity and read back unchanged, so the count stays 0 either way (the reason of the coverage exclusion on ``if (!parity_ok)``).
Survivor 10 loads the fabric response stage's output word only in cycles where the stage is empty, and in those cycles the next ``fab_rsp_valid`` is low, so the word is never seen while valid is high.
Survivor 3 sends port 6's free of slot 12 up to twice more, which shows only if the last repeat waits for a credit until the slot has been taken again; no run arranges that.
Control survivor 98 needs a stale slot on port 1 taken again in its first free cycle, and the stale-slot phase runs on port 6 only.
Control survivor 108 fails the new check in a mutant copied by hand into the RTL, but survives in sign-off's netlist, so the two mutants differ; that is not understood yet.

Supplies of the link port buffers (final_top_2)
-----------------------------------------------

``global_connect`` skips cells marked dont_touch (ODB-0383), and the top's 1,848 fixed link port buffers carry that mark, so their VDD and VSS pins were on no net in the database.
The fill stage now lifts the mark while it connects the supplies and stops if any supply pin is left on no net; that check fails on the database of final_top_1 with 3,696 pins.
Run again on the same route, the stage left no pin unconnected, the GDS came out the same size (191,148,342 bytes), and ``signoff run --only grid`` with its own output folder passed 7 of 8 items, the eighth being our pending row for the grid, which is now removed.
The views and reports above are those of final_top_1, whose timing is the same.

Gate-level runs and shift output hold, after the fact
------------------------------------------------------

The gate-level failures came from the bench, not the design.
Its resets started low at time zero, and Verilator sees no falling edge on a two-state signal that starts low, so the RTL reset synchronizers of the partitions (``always_ff @(posedge clock or negedge reset_n_in)``) never saw their asynchronous assertion and kept their random start values until the first clock edge.
The cell models of the partition's own netlist clear on the level, which is why its gate-level runs passed.
The bench's resets now fall 1 ps in (commit bdf1ac4), and ``signoff run --only gatesim`` on the netlists of final_top_2 then passes 22 of 24 items: only ``test=workload`` fails, on both netlists from every start, at its write rate of 977 against 980.

The shift SDC now counts the outputs from the clock's edge at the ports, where the tester samples, with the register mean added to the latest bound only (commit eea5015).
``signoff run --only slack`` on the layout of final_top_2 then finds no output hold miss in the shift mode (it was -290.2 ps at SS), and shows the scan path between registers with 110 ps of skew at FF in that mode too (-23.9 ps, 84 endpoints), which the output misses had hidden.
The other slack figures are unchanged.
