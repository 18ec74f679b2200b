Top on the partition of route_port_7: ECO, GDS, views and sign-off
==================================================================

Runs of this record:

==============  ===========================  ======================================================
Run             Flow                         Stages
==============  ===========================  ======================================================
final_top_3     commit 5023456               ECO (Vt swaps on the extracted wires), fill,
                                             extraction, GDS, views and reports, on the detailed
                                             route of run route_top_6 (``runs/top_route_s9.rst``)
signoff_top_2   commit 5023456, signoff 1.6d full sign-off run of final_top_3, with ``--record``
top_eco_slew    trial, eco.tcl of e4fe5d9    the ECO with a first form of the slew pass, in a
                before its last change       trial folder on a copy of route_top_6
final_top_4     commit e4fe5d9               ECO with the slew pass, fill, GDS, views and reports
                                             on the same route
signoff_top_3   commit e4fe5d9, signoff 1.6d full sign-off run of final_top_4, with ``--record``
==============  ===========================  ======================================================

The partition is that of run route_port_7 (``runs/port_route_s9.rst``); its ECO ran again in final_top_4's build, since the ECO script changed, and wrote a database of the same content (md5 95221d56), so its fill, views and sign-off stand.
The ECO runs at 8 threads and the reports at 4, as the flow fixes them.
Figures are at SS with the functional constraints unless a row says otherwise.

ECO on the routed top
---------------------

The top's ECO keeps every wire: it swaps cells between Vt flavours of one footprint and writes them on a copy of the routed database.
Setup at SS went from -63.3 ps to -25.6 ps with 80 swaps; hold did not move, since every hold miss left is a scan input fed straight from a register's output across clock skew, where no combinational cell lies on the path.

.. code-block:: text

   scene     setup WNS    setup TNS     hold WNS     hold TNS
   Before the ECO, extracted
   SS            -63.3       -963.7        -24.5        -34.0
   TT            121.2          0.0         -6.6         -6.6
   FF            186.6          0.0        -11.6        -66.7
   After 76 Vt swaps for setup, 4 more cell by cell, and 7 for hold
   SS            -25.6        -53.7        -24.5        -34.0
   TT            121.2          0.0         -6.6         -6.6
   FF            186.6          0.0        -11.6        -66.7

The setup miss left is the crossing from partition 0's ``req_bank[1]`` into ``g_spine[0].u_buffer.bid_valid``: the partition's pin sees the clock at 413.8 ps and its output leaves 553.7 ps later, while the spine register is clocked at 602.6 ps, and the path's cells are all LVT already.
The worst hold path at SS and TT runs from ``config_rsp_msg[59]`` (an LVT scan register) into the scan input of ``u_decoder.packet_tag[14]``, with 0.2 ps of wire and 90 ps of clock skew between them (611.5 against 702.4 ps); at FF it is ``g_bank[7].u_bank.update_index[4]`` into ``g_bank[7].request_index[0]``'s scan input (15 endpoints).

Sign-off of final_top_3 (signoff_top_2)
---------------------------------------

``signoff run signoff/uwt_top.toml -j 8 --record`` on commit 5023456 ended SIGNOFF FAIL after 56 minutes, with 13 checks passing.

- routing, drc, lvs and macros failed only because nothing fails under their pending rows any more: sign-off's routing check finds no violation, open or short on 85,045 nets (the router's own report counts 4, three rechecks and one M3 spacing), its DRC deck no fault beyond a stock block's (on 379 of 1,891 windows), LVS no short or open, and the partition's macro views match the LEF the layout was made with. Those four rows are removed.
- clocks: the core_clk port skew passes at every corner (49.9 ps at SS against 50 ps; 93.1 ps in signoff_top_1); the clock slew at TT reads 79.05 ps against 60 ps on 59 of 12,776 register clock pins (``g_bank[3].request_port[1]``).
- electrical: slew over the Liberty limit of 0.32 ns on 177 pins at SS (worst 0.557 ns), 30 at TT and 22 at FF; capacitance and port buffers pass.
- slack: setup -25.6 ps at SS (3 endpoints), the output ``scan_out[35]`` -23.6 ps (from partition 7's ``scan_out[3]`` through five buffers across the die), hold -24.5 / -6.6 / -11.6 ps at SS / TT / FF, alike in both modes.
- sdc: the shift mode's output budgets read [0.65, 5.31] ns against the mean clock arrival, where the specification asks for at most 0 and at least 4 ns, because the shift SDC had counted the outputs from the clock's edge at the ports since commit f0563b8. That made the earliest output easier than the specification's, so commit e4fe5d9 counts them from the mean arrival again; their hold misses now stand in the slack check (below).
- open as before: bench, coverage, gatesim, power and IR drop (the workload's rate, 977 against 980), size (55,308 cells against 54,000), levels (the partition's own report is OPEN) and goals.

Slew by Vt (commit e4fe5d9)
---------------------------

The route stage's repair meets the Liberty slew limit on global route wires, but on the extracted wires 177 pins were over it at SS.
The ECO now gives the driver of each such net its next faster flavour where the net's worst slew falls and the setup and hold slack through the driver keep their margins.

A first form of the pass (trial top_eco_slew) judged each swap in the ECO's session.
That session read -850.9 ps of setup at SS after the pass, while a fresh session on the database it wrote read -25.6 ps, as before the pass, and 81 pins over the slew limit.
The cause is the resizer's callbacks, which put placement estimates on the nets of every swapped cell in that session, so a swap judged on the spot is judged on estimated wires.
The pass in commit e4fe5d9 swaps the candidates first, reads the extracted wires again and judges each swap on them, and takes every swap back if any scene's worst slack fell.

.. code-block:: text

   100 drivers of nets over the slew limit swapped for a trial, 42 taken back on the extracted wires
   After 58 Vt swaps for slew (87 pins over the limit at SS, 177 before)
   SS            -25.6        -53.7        -24.5        -34.0
   TT            121.2          0.0         -6.6         -6.6
   FF            186.6          0.0        -11.6        -66.7

The drivers left over the limit need a larger cell, whose pins differ, so their nets wait for the next route, whose repair needs a slew margin for the extraction.

Registers as Vt candidates: a defect found after the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit e4fe5d9 also lets the top's setup and hold passes swap registers, so that the LVT register ``config_rsp_msg[59]`` could take the RVT flavour against its hold miss.
No register was swapped in final_top_4: the passes look cells up in the database by the names of the timing paths' pins, and for a name with brackets (``config_rsp_msg[59]$_DFF_P_``) the database holds ``config_rsp_msg\[59\]$_DFF_P_``, so the lookup finds nothing and the cell is skipped.
The same holds for every cell with brackets in its name in the earlier ECO runs of both levels; their combinational cells (``_NNNNN_``, ``place*``, ``hold*``, ``rebuffer*``) carry none.
A probe on final_top_4's ECO database, looking the register up through ``sta::sta_to_db_inst``, swapped it to RVT in a session of SS alone: the hold slack to ``u_decoder.packet_tag[14]`` went from -24.5 to +0.8 ps, but the setup slack through its QN went from +19.6 to -9.9 ps.
The pass's setup floor is the worst setup slack of the level (-25.6 ps), so the corrected lookup would trade this hold miss for a new setup miss; the fix of the lookup has not been made or run.

Reports of final_top_4
----------------------

.. code-block:: text

   func SS: setup WNS -25.6 ps, TNS -52.2 ps   hold WNS -24.5 ps, TNS -34.0 ps
   func TT: setup WNS 121.2 ps, TNS 0.0 ps     hold WNS -6.6 ps, TNS -6.6 ps
   func FF: setup WNS 185.4 ps, TNS 0.0 ps     hold WNS -11.6 ps, TNS -66.7 ps
   shift SS: setup WNS 565.8 ps                hold WNS -299.7 ps, TNS -300,644.2 ps
   shift TT: setup WNS 665.2 ps                hold WNS -227.4 ps, TNS -226,627.4 ps
   shift FF: setup WNS 722.7 ps                hold WNS -187.3 ps, TNS -184,603.5 ps

The shift mode's hold misses are the partitions' outputs to the ports, counted from the mean clock arrival of the top's registers (652.8 ps at SS): the partitions' link outputs leave their pins about 430 ps after the clock's edge at the top's port.
In final_top_3, with the outputs counted from the clock's edge, shift hold read +11.9 / +10.8 / -5.7 ps.

The layout picture ``runs/uwt_top_route.png`` is drawn from final_top_4's DEF (outline and M3 to M7, by ``make runs/uwt_top_route.png``).

Own checks on final_top_4
-------------------------

``scripts/check_targets.tcl``: 79,601 standard cells of the top's own (11,711.5 um2), 5,414 hold buffers (509.4 um2, 4.35% against 10%, PASS), RVT 86.4% and LVT 13.6% by count, SLVT 0% (PASS), 49.8% utilization of the core (reported only).
``scripts/scan_shift.sh`` on the top's netlist with the routed partition's: 36 chains, 3,463 cycles, PASS.

Sign-off of final_top_4 (signoff_top_3)
---------------------------------------

``signoff run signoff/uwt_top.toml -j 8 --record`` on commit e4fe5d9 ended SIGNOFF FAIL after 60 minutes, with 14 checks passing: sdc now passes (30 of 30 items), and the rest is as in signoff_top_2 with these figures:

- routing, drc, lvs and macros again fail only on the four pending rows that nothing fails under; the rows were removed from ``signoff/pending`` during this run, after sign-off had read it.
- slack: the misses of signoff_top_2, and the shift mode's output hold: -297.8 / -230.5 / -192.6 ps at SS / TT / FF on 1,042 of 1,636 outputs, all of them outputs of the partitions (``u_port_7/lnk_out_data[84]`` to ``lnk_out_data_7[84]`` at SS). The hold misses at SS (functional and shift) were not on the pending list when the run started and are now.
- electrical: slew over 0.32 ns on 87 pins at SS (worst 0.446 ns on ``_094324_/Y``), 25 at TT and 15 at FF.
- clocks: the core_clk port skew passes at every corner; the clock slew at TT reads 79.05 ps against 60 ps on 59 pins.
- open as before: bench, coverage, gatesim, power, IR drop, size, levels and goals; mutants pass (27 of 30, 20 of 20 in control logic).

After the pending rows were updated, ``signoff run signoff/uwt_top.toml -j 8 --only slack,macros,electrical,clocks`` with its own ``--out`` on the same layout (commit 9d0ed73) gave SIGNOFF PARTIAL: macros PASS, slack OPEN (34 of 45 items, every miss under a pending row), electrical OPEN and clocks OPEN (8 of 10 items, the clock slew at TT under its row), so every miss of these checks stands in ``signoff/pending``.

Flat timing and clock targets
-----------------------------

``scripts/flat_timing.sh`` reads the top's final netlist and SPEF of final_top_4 with the partition's of route_port_7 in eight copies, per corner and mode (``sta`` at 2 threads, two sessions at once).
Since commit e4fe5d9 it sets the partitions' shift-mode hold exception on the first stages of the pointer synchronizers, as the partition's own shift constraints do; before it, the shift analysis of final_top_3 read its worst hold there, -392.9 ps at SS on ``u_port_4``'s ``completion_fifo.write_pointer_sync``, a functional crossing between the partition's two trees that one scan clock drives in that mode.

.. code-block:: text

   run        setup WNS  setup TNS   hold WNS   hold TNS
   func/SS       -188.7   -11400.8      -27.8     -828.8
   func/TT        108.6        0.0       -6.6      -13.1
   func/FF        189.6        0.0      -11.6      -66.7
   shift/SS       323.1        0.0     -226.1  -243083.9
   shift/TT       487.9        0.0     -183.7  -187472.0
   shift/FF       584.9        0.0     -165.2  -162303.1

- The worst setup path runs from the fabric stage's ``u_fabric.g_port[3].u_pl0.out_data_n[82]`` into ``u_port_3``'s ``fab_pl0_ready`` register: it launches at 683.8 ps, crosses the spine through three buffers, reaches the partition's pin with a slew of 573 ps and passes the partition's hold buffer ``hold4292`` (279.7 ps), while the capturing register is clocked at 539.6 ps.
  The top alone, with the partition's timing view, reads the same path at -1.0 ps, one of sign-off's three setup misses; the view's pin timing was made with the partition's own input slew, not the 573 ps that the top's wire gives.
- The link inputs miss setup by up to 15.5 ps at SS, led by ``lnk_snp_data_7[2]`` into partition 7's ``snoop_input.skid_data[2]``: the input arrives at the port 550 ps after the edge and passes eight of the partition's hold buffers (about 560 ps, where the partition's budget needs about 250 ps at SS; the over-insertion noted in ``runs/port_route_s9.rst``), and the link flop sees the clock 189.7 ps after the port.
  With the partition's views the top meets these inputs by about 16 ps.
- The worst functional hold at SS is the fabric input ``fab_pl0_hdr[446]`` into ``u_fabric.g_port[4].u_pl0.skid_data[50]`` (-27.8 ps): the flat analysis counts the port's budget from the mean arrival over the registers of both levels (572.9 ps), where the top alone counts it from its own registers' (652.8 ps).
  At TT and FF the worst hold paths are the top's scan inputs of the sign-off figures.
- The shift mode's hold misses are the partitions' outputs to the ports, as in sign-off (above), counted from the flat mean arrival.
  Before commit e4fe5d9 restored the mean arrival for the top's outputs, final_top_3's flat shift analysis read -74.6 ps at SS with the exception above.

``scripts/clock_targets.tcl`` (flat, routed):

.. code-block:: text

   tree                                sinks insertion              skew  limits     result
                                                min       max
   core_clk top registers              12776     604.9     746.9   142.0
   core_clk u_port_0 registers          6811     594.8     656.8    62.0
   core_clk u_port_3 registers          6811     556.5     618.5    61.9
   core_clk all registers              67264     556.5     746.9   190.3  600/100    FAIL
   core_clk macro clock pins              32     638.9     716.2    77.3  600/-      FAIL
   lnk_clk_0 u_port_0 registers         1160     195.6     222.2    26.6  350/80     PASS
   (SS; the other partitions and link clocks alike)
   core_clk all registers at FF         67264     348.4     460.9   112.5  600/100    FAIL

Sign-off's port skew check, which looks at the top's port registers alone, passes (49.9 ps at SS); across the levels the skew is 190.3 ps at SS, and the spine's registers are clocked up to 190 ps before the partitions' registers, which is the setup miss at the crossing from the partitions into the spine and the flat miss on the way back.
