# Doldenhorn-UWT

Doldenhorn-UWT is the unordered-I/O write tracker of one CXL 3 switch port group: eight x8 ports at 64 GT/s, in ASAP7 at 1.0 GHz.
Writes that arrive on two fabric planes are put back in sequence order per port, looked up in a shared directory of back-invalidate snoop claims, and sent to the device with a mark where a claim holds their line.
Completions of marked writes are held until the snoop's response has reached the directory.
Each port is a hardened partition (`uwt_port`, eight copies), and the top (`uwt_top`) holds the sixteen directory banks (`fakeregfile_128x64` macros), the request crossbar and the configuration decoder.

![routed partition](runs/uwt_port_route.png)

**Status: not signed off.** This is the first full pass, still open.
The partition is taken to GDS and its hand-off views, and its fourth `signoff` run ends SIGNOFF FAIL with 18 checks passing; it failed only on pending rows that no longer fail (now removed) and on two small timing misses on the fabric side (setup -9.3 ps at SS, hold -4.9 ps at FF), which are now listed.
The top is placed with its west pins beside a 150 um spine, clocked, and globally routed without overflow, but the incremental global route after the repair stopped with a router error (GRT-0228), so it is not routed in detail, streamed or signed off.
The RTL was frozen at commit 6a7cacd; commit 8d1f2d3 changed the top's fabric stage after the freeze, for the reason given in `doc/plan.rst` ("RTL freeze").
Figures name their run in `runs/README.rst`: the partition's layout (run route_port_5) and its sign-off with the bench and mutants, and the top's placement, clock tree and global route (runs place_top_6, cts_top_7, route_top_4), are all on commit ac8aa78 (`runs/link_budget_levels.rst`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| write rate, slowest port | 980 per mille | 977 on the default seed (975 to 980 over seeds 1 to 8), **missed** after three attempts | bench `test=workload` |
| lookup latency, west edge to result register | 12 cycles | t+11 in the result register, t+16 on `lnk_out` (bound t+20) | bench `test=latency` |
| mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20; the survivor is argued equivalent (`runs/link_budget_levels.rst`) | sign-off on run route_port_5 |
| partition cells | about 23,000 | 31,179 routed (25,004 synthesized), **over** | `runs/link_budget_levels.rst` |
| top cells of its own | about 18,000 | 83,364 placed, 12,156 um2 after the clock tree and its repair, **over** | `runs/link_budget_levels.rst` |
| setup at SS, `uwt_port` | 0 | -9.3 ps (14 endpoints, TNS -49 ps, plane header inputs), **missed** | sign-off on run route_port_5 |
| hold at SS, TT, FF, `uwt_port` | 0 | func +25.0 / +12.2 / -4.9 ps (2 plane inputs at FF, **missed**), shift +25.8 / +14.0 / +5.7 ps | sign-off on run route_port_5 |
| setup at SS, `uwt_top` | 0 | -52.2 ps after the clock tree and its repair, -171.5 ps on the global route before its repair and -75.5 ps in its log, **missed**; not routed in detail | `runs/link_budget_levels.rst` |
| hold buffers | 8% (partition), 10% (top) | partition 6.28%; top 5.07% after the clock tree | `scripts/check_targets.tcl`, `runs/link_budget_levels.rst` |
| SLVT share | at most 35% | partition 0% (LVT 10.4%) | `scripts/check_targets.tcl` |
| `core_clk` skew and insertion | 100 ps, 600 ps across levels | top registers 695 to 751 ps, partition pins 399 to 428 ps plus the partition's own 215 to 296 ps (SS, the top on estimated wires), **missed**; not measured across the levels on routed data | `runs/link_budget_levels.rst` |
| `lnk_clk` skew and insertion | 80 ps, 350 ps from the pin | 58.5 ps, 172 to 231 ps (SS, extracted) | `runs/link_budget_levels.rst` |
| static IR drop | 1% partition, 2% top (3% in all) | not computed: sign-off takes the activity from the workload run, which misses its rate; top not routed | sign-off |
| DRC after routing, `uwt_port` | none | sign-off's routing check finds 6 violations after five passes (end-of-line and spacing on M2 and M3), no short; its DRC deck finds no fault beyond a stock block's | sign-off on run route_port_5 |

## What is closed and what is open

Closed: the interface specification and plan, the review table, the two protocol models (`make model`), the RTL of both levels at full size (frozen, with one change since), the testbench with its reference model (coverage without the workload run 98.9% of lines and 98.7% of branches in the partition, 99.3% and 99.2% at the top), mutants above their bars, the constraints of both modes, scan insertion and stitching at both levels, the partition through detailed routing, fill, GDS and its views, the link budgets between the levels, and the top's floorplan, placement, clock tree and global route.
The project's own checks exist and were each seen to fail on a bad input: the scan shift simulation (passing on the routed partition's four chains), the four-state simulation, flat timing with the clock targets across the levels, and the check of hold-buffer area, SLVT share and utilization.

Open (sign-off's misses and the project's own stand in `signoff/pending`):
- The workload reaches 977 writes per 1000 cycles on its slowest port against 980. Three attempts missed it (credits and spine buffer, rebid priority, a second bid per port), and closing it needs two answers per port per cycle or more banks. While that run fails, sign-off computes no coverage, power or IR drop.
- Cell counts are over the requirements' figures at both levels, and the locked planned sizes (46,000 and 36,000) are twice the requirements' figures, so sign-off's size check is looser than the specification; our own pending rows hold the requirements' figures.
- The partition misses setup by 9.3 ps at SS on plane header inputs and hold by 4.9 ps at FF on two plane inputs, both from the core side's boundary budget, and its utilization is 59.2% against the 52% outline and the own check's 5-point band. No ECO ran: the ECO stage reroutes every net in its first pass, so the fill stage still takes the route (`runs/port_eco.rst`).
- The top's global route (run route_top_4) has no overflow and reads -171.5 ps of setup at SS; the repair on it reached -75.5 ps and met hold, but the incremental global route after it stopped with GRT-0228, an edge usage counter that wrapped below zero, so the top is not routed in detail, streamed or signed off, and flat timing, the clock targets across the levels and the top's scan shift simulation have not run on routed data (on the clocked top's netlist of run cts_top_7, with the routed partition's, the scan shift simulation passes on all 36 chains).
- The top's clock: the trunk and the delay-buffer balance put the top's registers at 695 to 751 ps and the partition pins at 399 to 428 ps, to which the partition adds 215 to 296 ps (run cts_top_7, SS, estimated wires). The 600 ps target cannot be met from the west port at SS, since the trunk alone takes about 400 ps to the farthest partition pin (`runs/top_clock_trunk.rst`).
- The partition's timing views are written without a driving cell on `lnk_clk`, as sign-off asks, and its link flops then see their clock about 45 ps earlier than with the SDC's driver; only flat timing, not yet run on routed data, checks the top against that.
- The snoop slots hand out the lowest free slot where the specification hands them out in turn (review row L9), and claims sent again are chosen lowest slot first; no bench run checks either, and the first needs an RTL change and a partition run.
- The 10 um channels get no rows under the kit's tap rule, so repeaters go in the spine and the edge strips.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench and coverage groups on both levels, the partition through placement with its floorplan check (and the check's rejection of a bad input), the top's synthesis, `signoff run --early` on both levels, and the four-state simulation |
| `make synth`, `make place` | synthesis and placement of both levels, into `build/` |
| `make route-uwt_port`, `make final-uwt_port`, `make gds-uwt_port` | the partition's clock tree and routing, fill and extraction, and GDS; `make eco-uwt_port` runs the ECO (port buffers, timing repair, more routing passes) on the routed database, which the fill stage does not take yet |
| `make views-uwt_port`, `make reports-uwt_port`, `make handoff-uwt_port` | its timing views and abstract, one corner a session, its timing reports per mode and corner, and the hand-off set (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, and the project's own checks (hours; outside CI) |
| `make model` | the Murphi models of the messages and the bank pipeline (needs the Debian package `rumur`; about six minutes) |
| `make bench` | the testbench on the RTL, through sign-off |

The test command is `make ci`, which `.ci/run` calls.

Required tools, as installed on the chip machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and `signoff`, the sign-off command, which judges every level.
Only a run of `signoff` that ends in SIGNOFF PASS signs a level off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model, macro model, scan shift and four-state benches |
| `model/` | Murphi models and their runner |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `scripts/` | the project's own checks, the CI driver and the sign-off driver |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | plan, interface specification, review table, protocol models |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | directed cases and bad inputs written for the project's own checks |
