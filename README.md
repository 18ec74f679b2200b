# Doldenhorn-UWT

Doldenhorn-UWT is the unordered-I/O write tracker of one CXL 3 switch port group, with eight x8 ports at 64 GT/s, in ASAP7 at 1.0 GHz.
Writes that arrive on two fabric planes are put back in sequence order per port, looked up in a shared directory of back-invalidate snoop claims, and sent to the device with a mark where a claim holds their line.
Completions of marked writes are held until the snoop's response has reached the directory.
Each port is a hardened partition (`uwt_port`, eight copies), and the top (`uwt_top`) holds the sixteen directory banks (`fakeregfile_128x64` macros), the request crossbar and the configuration decoder.

![routed top, run final_top_7](runs/uwt_top_route.png)

The routed top of run final_top_7 (commit c97d190), with the eight partitions in two rows and the banks along the spine between them.

**Status.** Neither level is signed off on the present RTL.
Commit 6cb935c changed the RTL of both levels: every ready flop at a port now clears with its reset, and a port's merge pauses while the top holds its plane 0 behind a configuration packet (`runs/ready_reset_plane0_hold.rst`).
The bench and sign-off's function groups pass on it.
The partition was laid out on it to GDS and views (route_port_13, flow of e0f26d1), and its sign-off (signoff_port_8) ended SIGNOFF OPEN with 26 checks passing: setup, hold, power, IR drop, DRC, LVS and the gate-level runs pass, and one M4 routing fault against a VDD via landing stands under a pending row (`runs/port_route_s17.rst`).
The top's first build on this RTL (route_top_9) stopped at its detailed route, because the partition's abstract gave the new pin `fab_pl0_held` no access point; the abstract was mended (e073551), and the top's rebuild on route_port_13's views (route_top_10) reached its clock tree, with no route or sign-off yet.
The partition's figures below come from route_port_13 and signoff_port_8 on the present RTL, and the top's from final_top_7 and signoff_top_6 on older RTL, unless a row says otherwise.
Every miss stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| write rate, slowest port | 980 per mille | 977 on the default seed, 972 to 979 over seeds 1 to 8, **missed** | mut_top, 8f94963 |
| lookup latency, west edge to `lnk_out` | t + 20 | 15,990 ps, so by t + 16 | `test=latency`, 83cf240 |
| snoop slots handed out in turn | every snoop | 53 of 53 | `test=latency`, bdf1ac4 (`runs/slot_order.rst`) |
| coverage, lines and branches | 90% | 100% at both levels | CI function groups, 8cd84e4 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 27 and 20, partition 30 and 18 | CI function groups, 8cd84e4 |
| setup at SS, `uwt_port` | 0 ps | +2.8 ps in sign-off and in the final report, +5.0 ps in the late Vt pass | signoff_port_8, route_port_13, e0f26d1 |
| hold at SS / TT / FF, `uwt_port` | 0 ps | func +25.8 / +13.6 / +3.1 ps in the flow, +3.1 ps in sign-off | route_port_13, signoff_port_8 |
| setup at SS, `uwt_top` | 0 ps | +5.8 ps with the partition's views; flat across both levels -145.7 ps, **missed** | signoff_top_6 and flat timing of final_top_7, c97d190 |
| hold at SS / TT / FF, `uwt_top` | 0 ps | func +3.1 / +8.2 / -3.0 ps; shift outputs of the partitions' chain 3 -51.7 / -56.8 / -60.5 ps; flat func -41.6 / -13.7 / -3.0 ps, **missed** | signoff_top_6, the reports and flat timing of final_top_7, c97d190; signoff_only_s14a (rows of 5a20128) |
| hold buffers | 8% of a partition's cell area, 10% of the top's | partition 5.23%, top 4.79% | `scripts/check_targets.tcl` on route_port_13 (e0f26d1) and final_top_7 (c97d190) |
| SLVT share | 35% | partition 0.45%, top 0.10% | route_port_13 (e0f26d1), final_top_7 (c97d190) |
| partition utilization | 52% | 52.4% at placement, 58.8% routed | route_port_13, e0f26d1 |
| `core_clk` insertion and skew across both levels | 600 ps, 100 ps | tree from the north pin on estimated wires: 486.8 to 579.9 ps (93.1 ps) at SS in cts_top_10 (578ba2d); routed and flat only on the west tree, 533.5 to 706.2 ps, 172.7 ps skew, **missed** | `scripts/clock_targets.tcl` on final_top_7 with route_port_8, c97d190 |
| `lnk_clk` insertion and skew from the partition pin | 350 ps, 80 ps | 195.3 to 222.3 ps, 26.6 ps skew at SS | the same run |
| logic cells, `uwt_port` | planned 46,000, up to 1.5 times | 23,128 (25,081 synthesized, 30,341 routed with clock tree, buffers and scan) | sign-off's size check on `make synth-uwt_port`, bdf1ac4; route_port_8 |
| logic cells, `uwt_top` | planned 110,000, up to 1.5 times | 55,308 (80,461 routed cells) | signoff_top_6 and final_top_7, c97d190 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.42%; top not computed | signoff_port_8; top not run |
| routing and DRC, `uwt_port` | no violation | one M4 spacing fault between a router patch and a VDD via landing, **open**; DRC deck clean beyond a stock block's | signoff_port_8, route_port_13 |
| routing, DRC and LVS, `uwt_top` | no violation | none | signoff_top_6, c97d190 |

The planned sizes were corrected at RTL freeze, and `doc/plan.rst` ("Sizes and cell counts") explains why the counts exceed the first estimates of the requirements (about 23,000 and 18,000).
Timing figures that pass through the directory macros rest on the kit's typical-only, abstract `fakeregfile_128x64` and are estimates.
The detail of every figure is in `runs/`, whose `runs/README.rst` lists the runs.

## What is closed and what is open

Closed, with the layouts of the runs above:

- the Interface specification, the plan, the review table, the integration notes and the two protocol models (`make model`)
- the RTL of both levels at full size, frozen at 6a7cacd with six later changes whose reasons the plan gives ("RTL freeze"), the last two (6cb3c06, 6cb935c) for readies at a reset's first edge and writes lost behind plane 0 packets
- the testbench and its reference model, whose twelve runs pass on their functional checks, with coverage and mutants above their bars; its reset and configuration runs hold items valid across a reset's first edge and put configuration packets inside two-plane write streams, and both phases failed on the RTL before 6cb935c
- the constraints of both modes, with the link budgets counted from the clock's edge at each level's pin
- scan insertion and stitching at both levels, the partitions' chain 3 ending on `core_clk` flops after a lockup latch
- on the RTL of 6cb935c, the partition through routing, an ECO that routes every net again (0 router violations), a late Vt pass, fill, GDS and views whose abstract passes a pin-access check where the top places it, with setup and hold met at every corner, the gate-level runs passing, 8.07 mW at TT and 0.42% static drop (route_port_13, signoff_port_8); only its routing check is open
- the top through routing, an ECO that routes every net again, a late Vt pass, fill, GDS and views, with setup at every corner, routing, DRC, LVS and the macro views passing in sign-off
- the project's own checks, each seen to fail on a bad input from `tests/cases/`: the scan shift simulation (passing on the four chains of route_port_13, chain 3 through its lockup latch, and on the 36 chains of final_top_7), the four-state simulation, flat timing with the clock targets (failing), the check of hold buffers, SLVT and utilization (passing) and the floorplan check, and the partition abstract's pin-access check (failing on route_port_12's abstract, passing on route_port_13's)

Open, with every miss in `signoff/pending`:

- The partition on the RTL of 6cb935c has one M4 fault in sign-off's routing check: a patch that the router added to a signal wire reaches over the M4 landing of a VDD rail-to-strap via, where the router's own check saw none (signoff_port_8). It is of the family of `runs/port_m3_spacing.rst`; a trial that routed the net again stopped with DRT-1231 on an untouched pin. The partition therefore stands at SIGNOFF OPEN.
- The top has not been laid out on the RTL of 6cb935c. Its first build (route_top_9) reached global route at -65.0 ps setup and -10.7 ps hold at FF after repair, and its detailed route stopped with DRT-0073 on the partitions' new pin `fab_pl0_held`. The partition's abstract now has pin strips and the views stage checks pin access (e073551); the top is rebuilt on those views.
- Five ready flops per partition that clear asynchronously with their synchronized reset are off the scan chains by design, since the kit has no scan flop with an asynchronous reset; scan does not test them.
- The bench watches only the top's pins, so the partition's own fabric-side readies at a reset's first edge are not observed; the top's fabric stage, which the same reset clears, stands in front of them.
- The write rate reaches 977 per mille against 980. Three attempts missed it (credits and spine buffer, rebid priority, a second bid per port), and closing it needs two answers per port per cycle or more banks. Since commit 8f94963 the workload run fails only on a functional error and sign-off's goal judges the rate, and the partition's sign-off now computes power and IR drop from it.
- `core_clk` missed 600 ps and 100 ps across the levels on the tree from the west pin. The tree from the north pin (commit 15be301) reaches the partition pins after about 270 ps and, on estimated wires, puts the registers of both levels within 486.8 to 579.9 ps at SS (cts_top_10), which the routed top and flat timing must still confirm. Its global route only converged once no clock net carried the double-spacing rule (commit 578ba2d, `runs/top_clock_north.rst`).
- The top misses hold by 3.0 ps at FF on two scan inputs, the slew limit on 31 pins at SS and the clock slew limit at TT on 78 register clock pins, and each needs new wires. Its shift output hold misses by up to 60.5 ps on the partitions' chain 3 outputs, which the lockup latch and its tail of `core_clk` flops are meant to meet, but the top has not yet been routed on a partition that has them.
- Flat timing misses setup by 145.7 ps on the fabric stage's paths into the partitions. The partition now takes 200 ps of those paths and the top 800 ps (commit f4b59c7), and at 180 ps the partition's late Vt trial still missed by 16.7 ps (port_late_vt_trial).
- The partition's main route leaves one or two M3 faults between a signal via on the first M2 track and a rail-to-strap via stack (`runs/port_m3_spacing.rst`). In route_port_10 and route_port_13 the ECO's reroute cleared them, but the cause in the grid is not removed, and route_port_13 kept one M4 fault of the same family (above).
- The top's clock tree stage does not repeat exactly: two runs on the same inputs differ in the orientation of two cells from the last mirroring pass, which repeats in a fresh session (`runs/top_clock_north.rst`). The fix, mirroring at the start of the route stage, is not made yet.

## Building

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutants on both levels, the partition through placement with its floorplan check and the check's rejection of bad inputs, the top's synthesis, `signoff run --early` on both levels, and the four-state simulation |
| `make synth`, `make place`, `make cts`, `make route` | synthesis, placement, clock tree and routing of both levels into `build/` (`make route-uwt_port` and so on for one level) |
| `make eco-LEVEL`, `make final-LEVEL`, `make gds-LEVEL` | a level's timing ECO on the routed database, fill and extraction after the late Vt pass with SLVT, and GDS |
| `make views-LEVEL`, `make reports-LEVEL`, `make handoff-LEVEL` | timing views and abstract, timing reports per mode and corner, and the hand-off set (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, and the project's own checks (hours, outside CI) |
| `make model` | the Murphi models of the messages and the bank pipeline (about six minutes) |
| `make bench` | the testbench on the RTL, through sign-off |

LEVEL is `uwt_port` or `uwt_top`, and the top reads the partition's views, so the partition is built first.

The test command is `make ci`, which `.ci/run` calls.

The project needs these tools, as installed on the chip machine image:

- Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`)
- Verilator, Icarus Verilog and Python 3
- KLayout, for GDS and the layout pictures
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
- rumur (Debian package `rumur`) and a C compiler, for `make model`
- `signoff`, the sign-off command, which is required and judges every level

Only a `signoff` run that ends in SIGNOFF PASS signs a level off.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model, macro model, scan shift and four-state benches |
| `model/` | Murphi models and their runner |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `scripts/` | the project's own checks, the CI driver and the sign-off driver |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | plan, interface specification, integration notes, review table, protocol models |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | directed cases and bad inputs written for the project's own checks |
