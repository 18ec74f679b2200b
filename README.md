# Doldenhorn-UWT

Doldenhorn-UWT is the unordered-I/O write tracker of one CXL 3 switch port group, with eight x8 ports at 64 GT/s, in ASAP7 at 1.0 GHz.
Writes that arrive on two fabric planes are put back in sequence order per port, looked up in a shared directory of back-invalidate snoop claims, and sent to the device with a mark where a claim holds their line.
Completions of marked writes are held until the snoop's response has reached the directory.
Each port is a hardened partition (`uwt_port`, eight copies), and the top (`uwt_top`) holds the sixteen directory banks (`fakeregfile_128x64` macros), the request crossbar and the configuration decoder.

![routed top, run route_top_11](runs/uwt_top_route.png)

The routed top of run route_top_11 (commit 8fa966c), with the eight partitions in two rows and the banks along the spine between them.

**Status.** The partition is signed off on the present RTL, and the top stands at SIGNOFF OPEN with its misses on the pending list.
Commit 6cb935c changed the RTL of both levels so that every ready flop at a port clears with its reset and a port's merge pauses while the top holds its plane 0 behind a configuration packet (`runs/ready_reset_plane0_hold.rst`); commit ed5df66 raises that hold flag (`fab_pl0_held`) only while the packet waits for the decoder in the top's plane 0 output register, so that a lost head is still declared lost when a packet stands behind a write that the port has not taken (`runs/layout_s18.rst`).
The partition on this RTL (route_port_14, flow of 8fa966c) passes sign-off (signoff_port_9, SIGNOFF PASS with 27 checks).
The top was built on it from synthesis to GDS (route_top_11, flow of 8fa966c), and its sign-off (signoff_top_8, commit 11e0dc4) ends SIGNOFF OPEN: setup, routing, DRC, LVS, power, IR drop and the gate-level runs pass, and hold at FF (-3.7 ps), slew on 5 pins, clock slew at TT and the write-rate goal stay open.
The figures below come from route_port_14 and signoff_port_9, and from route_top_11 and signoff_top_8, unless a row says otherwise.
Every miss stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| write rate, slowest port | 980 per mille | 977 on the default seed, 972 to 979 over seeds 1 to 8, **missed** | mut_top, 8f94963 |
| lookup latency, west edge to `lnk_out` | t + 20 | 15,990 ps, so by t + 16 | `test=latency`, 83cf240 |
| snoop slots handed out in turn | every snoop | 53 of 53 | `test=latency`, bdf1ac4 (`runs/slot_order.rst`) |
| coverage, lines and branches | 90% | 100% at both levels | signoff_top_8, signoff_port_9 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 and 20, partition 30 and 19 | signoff_top_8 (11e0dc4), signoff_port_9 (8fa966c) |
| setup at SS, `uwt_port` | 0 ps | +2.8 ps in sign-off and in the final report, +5.0 ps in the late Vt pass | signoff_port_9, route_port_14, 8fa966c |
| hold at SS / TT / FF, `uwt_port` | 0 ps | func +25.8 / +13.6 / +3.1 ps in the flow, +3.1 ps in sign-off | route_port_14, signoff_port_9 |
| setup at SS, `uwt_top` | 0 ps | +1.7 ps with the partition's views; flat across both levels -136.2 ps, **missed** | signoff_top_8 and flat timing of route_top_11 with route_port_14, 8fa966c |
| hold at SS / TT / FF, `uwt_top` | 0 ps | func +17.6 / +9.8 / -3.7 ps, shift +20.0 / +14.6 / -3.3 ps in the final reports; -3.7 ps at FF in sign-off; flat func +0.7 / -8.5 / -8.9 ps, flat shift -26.9 / -29.8 / -27.4 ps, **missed** | route_top_11, signoff_top_8, flat timing of route_top_11 with route_port_14 |
| hold buffers | 8% of a partition's cell area, 10% of the top's | partition 5.23%, top 4.06% | `scripts/check_targets.tcl` on route_port_14 and route_top_11 (8fa966c) |
| SLVT share | 35% | partition 0.45%, top 0.02% | route_port_14, route_top_11 (8fa966c) |
| partition utilization | 52% | 52.4% at placement, 58.8% routed | route_port_14, 8fa966c |
| `core_clk` insertion and skew across both levels | 600 ps, 100 ps | routed and flat at SS: 457.3 to 606.3 ps at the registers, 149.0 ps skew, **missed**; macro clock pins 476.9 to 580.1 ps; FF met | `scripts/clock_targets.tcl` on route_top_11 with route_port_14, 8fa966c |
| `lnk_clk` insertion and skew from the partition pin | 350 ps, 80 ps | 199.5 to 233.1 ps, 33.0 ps skew at SS | the same run |
| logic cells, `uwt_port` | planned 46,000, up to 1.5 times | 23,150 (25,106 synthesized) | sign-off's size check, signoff_port_9 |
| logic cells, `uwt_top` | planned 110,000, up to 1.5 times | 55,356 (61,028 synthesized, 83,021 placed cells) | signoff_top_8, route_top_11 |
| power at TT, `test=workload` | reported | partition 8.07 mW, top 233.6 mW with its eight partitions | signoff_port_9, signoff_top_8 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.42%, top 0.98% | signoff_port_9, signoff_top_8 |
| routing, DRC and LVS, `uwt_port` | no violation | none; DRC deck clean beyond a stock block's | signoff_port_9, route_port_14, 8fa966c |
| routing, DRC and LVS, `uwt_top` | no violation | none | signoff_top_8, route_top_11 |

The planned sizes were corrected at RTL freeze, and `doc/plan.rst` ("Sizes and cell counts") explains why the counts exceed the first estimates of the requirements (about 23,000 and 18,000).
Timing figures that pass through the directory macros rest on the kit's typical-only, abstract `fakeregfile_128x64` and are estimates.
The detail of every figure is in `runs/`, whose `runs/README.rst` lists the runs.

## What is closed and what is open

Closed, with the layouts of the runs above:

- the Interface specification, the plan, the review table, the integration notes and the two protocol models (`make model`)
- the RTL of both levels at full size, frozen at 6a7cacd with seven later changes whose reasons the plan gives ("RTL freeze"), the last three (6cb3c06, 6cb935c, ed5df66) for readies at a reset's first edge and for writes lost, or a lost head never declared, behind plane 0 packets
- the testbench and its reference model, whose twelve runs pass on their functional checks, with coverage and mutants above their bars; its reset and configuration runs hold items valid across a reset's first edge, put configuration packets inside two-plane write streams and put a read behind one to four writes on plane 0 while the port's head is lost; each of these phases failed on the RTL before the change that it tests; the link reset run ends with snoops whose claims are answered `hit` across link pulses, none of which may reach the fabric, and it fails on a copy of the snoop slots that sends such a claim again after the reset (`runs/stale_hit_s19.rst`)
- the constraints of both modes, with the link budgets counted from the clock's edge at each level's pin
- scan insertion and stitching at both levels, the partitions' chain 3 ending on `core_clk` flops after a lockup latch
- the partition on the present RTL: routing, an ECO that routes every net again (0 router violations), a late Vt pass, a final stage that removes router patches within spacing of a supply shape (with a listed replacement where a patch closed a gap), fill, GDS and views whose abstract passes a pin-access check where the top places it; SIGNOFF PASS (signoff_port_9)
- the top on the present RTL: synthesis to routing on the partition's views, an ECO that routes every net again (0 router violations), a late Vt pass, fill, GDS and views, with setup met at every corner and routing, DRC, LVS, power, IR drop, the gate-level runs and the macro views passing in sign-off (signoff_top_8)
- the project's own checks, each seen to fail on a bad input from `tests/cases/`: the scan shift simulation (passing on the four chains of route_port_14 and on the 36 chains of route_top_11), the four-state simulation, flat timing with the clock targets (failing), the check of hold buffers, SLVT and utilization (passing at both levels) and the floorplan check, and the partition abstract's pin-access check (failing on route_port_12's abstract, passing on route_port_13's, which route_port_14 repeats byte for byte)

Open, with every miss in `signoff/pending`:

- The top misses hold by 3.7 ps at FF on 14 endpoints (22.5 ps in all, the worst a spine buffer's scan input), the slew limit on 5 pins at SS (worst 0.3223 ns against 0.32 ns) and the clock slew limit at TT on 37 register clock pins (89.8 ps against 60 ps), and each needs hold buffers, larger cells or new wires (signoff_top_8).
- Flat timing across both levels misses setup by 136.2 ps at SS, from the top's configuration response registers into the partitions' `config_message` registers, across the clock skew between the levels; it misses hold by 8.5 / 8.9 ps at TT / FF on the fabric inputs and by up to 29.8 ps in the shift mode on `fab_pl0_hdr` into the fabric stage's skid registers (route_top_11 with route_port_14).
- `core_clk` misses 600 ps and 100 ps across the levels, routed and flat: the registers of both levels lie within 457.3 to 606.3 ps at SS (149.0 ps skew), the top's 506.3 to 606.3 ps against the tree stage's estimate of 507.5 to 573.5 ps. The macro clock pins and the FF corner meet their targets.
- Six ready flops per partition (`fab_srsp_ready` among them, which the trace counts as a reset copy) and 32 in the top's fabric stage, which clear asynchronously with their synchronized reset or a reset copy, are off the scan chains by design, since the kit has no scan flop with an asynchronous reset; scan does not test them.
- The bench watches only the top's pins, so the partition's own fabric-side readies at a reset's first edge are not observed; the top's fabric stage, which the same reset clears, stands in front of them.
- In the bench's simulator (Verilator 5.046), a class-handle local of a task that waits, called again from a loop in another task, keeps its value from the previous call instead of starting at null (`runs/stale_hit_s19.rst`). The link reset run's stale hit phase sets its handle at each call. `owner_slot_phase` of `test=holds`, called up to four times per offset, reads two such handles (`completion`, `later`) before it sets them in some branches, so an attempt can judge the completion of an earlier attempt; this is not mended. The same simulator shares the index between two calls, at the same time, of a task that waits on `lnk_clk[n]`; no run of the bench makes such calls (the stale hit phase pulses its ports one after the other).
- The write rate reaches 977 per mille against 980. Three attempts missed it (credits and spine buffer, rebid priority, a second bid per port), and closing it needs two answers per port per cycle or more banks. Sign-off's goal judges the rate.
- The main routes leave one M3 fault or so between a signal shape and a rail-to-strap via stack (`runs/port_m3_spacing.rst`; route_top_11's route stage left one, against VSS). The ECO's reroute of every net cleared them at both levels, and the final stage removes router patches that come within spacing of a supply shape, but the cause in the grid is not removed.
- The supply patch step's one replacement patch is written for the partition's present route (net `_14001_`); a new route that leaves the named patch elsewhere stops the final stage (`FLW-0243`) until the list is brought up to date.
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
