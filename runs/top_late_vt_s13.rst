Late Vt pass of the top with SLVT, and full sign-off of both levels
==================================================================

Figures are at SS with the functional constraints unless a row says otherwise.
The build folder of the previous record (``runs/top_rebuild_s12.rst``) was still in place, so the partition (route_port_8) and the top up to its ECO (route_top_7, final_top_6) are those runs.

==================  ===========================  ====================================================
Run                 Flow                         Stages
==================  ===========================  ====================================================
signoff_top_5       commit 61cf2b0               full sign-off of final_top_6 (signoff 1.6d, ``--record``)
final_top_7         commit c97d190               late Vt pass on final_top_6's ECO database, fill,
                                                 GDS, views, reports
signoff_port_4      commit c97d190               full sign-off of the partition (route_port_8)
signoff_top_6       commit c97d190               full sign-off of final_top_7
==================  ===========================  ====================================================

Full sign-off of final_top_6 (signoff_top_5)
--------------------------------------------

``signoff run signoff/uwt_top.toml -j 8 --record`` on final_top_6 ended SIGNOFF FAIL with 18 checks passing (routing, DRC, LVS, macros, rtl, sdc among them) in about 55 minutes.
It failed on slack (setup -35.9 ps at SS on 150 endpoints, and the four pending rows that no longer fail), and was open on bench, coverage, gatesim, size, power, IR drop, clocks, electrical, levels and goals.
Its levels check found no run of the partition's own on this GDS, since the build folder had been rebuilt after signoff_port_3; signoff_port_4 below gives it one.

Late Vt pass (final_top_7)
--------------------------

Every setup path that signoff_top_5 failed ran through cells of the LVT flavour, the faster of the flow's two, so the ECO's Vt passes had nothing left to swap.
The requirements allow SLVT on up to 35% of a level's cells.
Since commit c97d190 the top's ECO database goes through a stage of its own (``flow/late_vt.tcl``, ``make`` target ``build/uwt_top/6_4_vt.odb``) that runs the ECO's Vt passes once more, read from ``flow/eco.tcl``, with SLVT among the flavours, and keeps every wire; the top's fill, views and reports then read the SLVT Liberty too.
The partition keeps the flow's two flavours, and its final database came out unchanged (md5 93252a53).
From the stage's report (``build/uwt_top/reports/6_4_vt.rpt``):

.. code-block:: text

   scene     setup WNS    setup TNS     hold WNS     hold TNS
   Before the late Vt pass, extracted
   SS            -36.8      -2637.1          3.1          0.0
   TT             91.0          0.0          8.2          0.0
   FF            161.8          0.0         -3.0         -4.5
   After 67 more Vt swaps for setup, cell by cell
   SS              5.0          0.0          3.1          0.0
   TT            116.9          0.0          8.2          0.0
   FF            176.4          0.0         -3.0         -4.5
   11 drivers of nets over the slew limit swapped for a trial, 0 taken back on the extracted wires
   After 11 Vt swaps for slew (31 pins over the limit at SS, 37 before)
   78 cells swapped on the routed database
   Flavours of 78850 core cells: RVT 67194, LVT 11578, SLVT 78 (0.10%)

The resizer's own Vt repair swapped nothing; the cell-by-cell pass gave 67 cells on the failing paths the SLVT flavour.
The stage took about 10 minutes at 8 threads, beside signoff_top_5.
The hold pass found nothing to swap for the two FF misses: their launching register, ``g_bank[4].request_index[2]``, is already of the slowest flavour and drives the scan input of ``g_bank[3].request_tag[23]`` with no cell between, across 62 ps of clock skew between the two banks' clock gates.
The reports of final_top_7 read setup +5.8 ps at SS, +116.6 at TT, +176.3 at FF, hold +3.1 / +8.2 / -3.0 ps at SS / TT / FF in the functional mode, and -293.5 / -223.2 / -184.8 ps in the shift mode at the partitions' outputs.
``scripts/check_targets.tcl``: 80,461 standard cells (11,798.9 um2), 6,148 hold buffers at 4.79% of the cell area, SLVT 0.10%, utilization 49.8% of the core.
``scripts/scan_shift.sh`` on the final netlists of both levels: SCAN-SHIFT PASS, 36 chains flushed in 3,463 cycles.

Partition sign-off (signoff_port_4)
-----------------------------------

``signoff run signoff/uwt_port.toml -j 6 --record`` on route_port_8's files ended SIGNOFF OPEN with 20 checks passing, as signoff_port_3: setup +4.8 ps and hold +1.5 ps (FF) in sign-off, open only on the workload's write rate (bench, gate-level runs, coverage, power, IR drop) and the one M3 spacing violation (routing).

Top sign-off (signoff_top_6)
----------------------------

``signoff run signoff/uwt_top.toml -j 8 --record`` on final_top_7 took 58 minutes beside signoff_port_4 and flat timing and ended SIGNOFF FAIL with 18 checks passing:

.. code-block:: text

   PASS  lock, design, structure, placement, crossings, equiv, grid, parasitics, corners, macros, lvs,
         rtl, routing, mutants (27 of 30, 20 of 20 in control logic), exceptions, constrained, sdc, drc
   FAIL  slack        setup passes at every corner (+5.8 ps at SS); hold/func/FF and hold/shift/FF -3.0 ps
                      (g_bank[4].request_index[2] into g_bank[3].request_tag[23]/SI, 2 endpoints); shift
                      output hold -293.6 / -228.0 / -192.3 ps on 1,042 outputs; and four pending rows that
                      no longer fail (setup/func/SS, output_setup/func/SS, hold/func/SS, hold/shift/SS)
   OPEN  electrical   slew over 0.32 ns on 31 pins at SS, 17 at TT, 15 at FF (worst 0.389 ns on _097492_/Y)
   OPEN  clocks       clock slew 95.3 ps at TT on 78 of 12,776 register clock pins; port skew 44.2 ps at worst
   OPEN  size, bench, coverage, gatesim, power, ir, goals   the cell count and the workload's rate
   OPEN  levels       no run of the partition had judged this GDS when the check ran, since signoff_port_4
                      was still running

The run read the pending rows before they were changed for it, so the four stale rows failed slack.
With them removed, ``signoff run --only slack --out build/signoff_only_s13`` gives slack OPEN, every miss under its row, and ``--only levels`` reads signoff_port_4's report: OPEN, under its row.

Flat timing (final_top_7 with route_port_8's partitions)
--------------------------------------------------------

``scripts/flat_timing.sh`` (both levels' final netlists and SPEF, eight runs of two threads, about 25 minutes):

.. code-block:: text

   func/SS    setup -145.7 ps (TNS -12,274.1), u_fabric.g_port[2].u_pl0.out_data_n[54] into u_port_2/plane0_header[54]
              hold   -41.6 ps at fab_pl0_hdr[44] into u_fabric.g_port[0].u_pl0.skid_data[44]; the input budget
                     counts from the mean arrival over both levels' registers (556.9 ps) against 698.8 ps at
                     the capturing register
   func/TT    hold   -13.7 ps, a fabric input into u_fabric.g_port[7].u_pl0.skid_data[82]
   func/FF    hold    -3.0 ps, the scan input of g_bank[3].request_tag[23], as in sign-off
   shift      hold  -213.6 / -177.6 / -155.1 ps at SS / TT / FF, partition outputs to the link ports
   clocks SS  core_clk 533.5 to 706.2 ps at the registers of both levels (172.7 ps skew), top 610.6 to
              706.2 ps, each partition about 62 ps, macro clock pins 651.9 to 720.1 ps; lnk_clk 195.3 to
              222.3 ps, 26.6 ps skew, PASS
   clocks FF  core_clk 323.5 to 462.4 ps (138.9 ps skew)

Against final_top_5 with route_port_7 (``runs/top_eco_s11.rst``) flat setup improved from -177.1 ps and the functional hold at SS worsened from -27.8 ps, at the same fabric inputs.

Not done in this record
-----------------------

The clock slew at TT, the last 31 slew pins and the two hold misses at FF each need new wires (a larger clock or data driver, a hold buffer); no rerouting ECO was run on final_top_7.
Why cts_top_9 did not repeat cts_top_8 is still not found.
