# Doldenhorn-UWT

Doldenhorn-UWT is the unordered-I/O write tracker of one CXL 3 switch port group: eight x8 ports at 64 GT/s, in ASAP7 at 1.0 GHz.
Writes that arrive on two fabric planes are put back in sequence order per port, looked up in a shared directory of back-invalidate snoop claims, and sent to the device with a mark where a claim holds their line.
Completions of marked writes are held until the snoop's response has reached the directory.
Each port is a hardened partition (`uwt_port`, eight copies), and the top (`uwt_top`) holds the sixteen directory banks (`fakeregfile_128x64` macros), the request crossbar and the configuration decoder.

![routed partition](runs/uwt_port_route.png)

**Status: not signed off.** This is the first full pass, still open.
The partition is taken to GDS and its hand-off views, and its latest `signoff` run ends SIGNOFF OPEN with 20 checks passing: setup, hold, LVS, DRC, clocks and mutants pass, and it is open only on the workload's write rate (bench, gate-level runs, and with them coverage, power and IR drop) and one M3 spacing violation (runs route_port_7 and signoff_port_3, `runs/port_route_s9.rst`).
The top was last routed on an earlier partition and an earlier flow (run route_top_5, 1,852 router violations left after three passes); its first full `signoff` run ended SIGNOFF FAIL with 12 checks passing (`runs/top_route.rst`). Since then the top reads the routed partition's views at every stage, buffers `scan_mode`, counts its link budgets from the port's clock edge and routes in six passes; on the partition of route_port_7 it has been placed, clocked and routed globally with no overflow, and routed in detail in six passes with 4 violations left, reading -63.3 ps of setup at SS and -24.5 ps of hold (SS) on the extracted wires (runs place_top_8, cts_top_8 and route_top_6, `runs/top_route_s9.rst`); its ECO, fill, views, sign-off and flat timing on that route are still to run.
The RTL was frozen at commit 6a7cacd; commits 8d1f2d3 (the top's fabric stage) and bdf1ac4 (snoop slots handed out in turn) changed it after the freeze, for the reasons given in `doc/plan.rst` ("RTL freeze").
Figures name their run in `runs/README.rst`: the partition's layout and sign-off (runs route_port_7, signoff_port_3) are on commit a67e9f9 with the RTL of bdf1ac4; the top's route, final stage, sign-off, flat timing and clock targets (runs route_top_5, final_top_1, signoff_top_1) are on commit 1fe91d7, the top's shift output hold on commit f0563b8 (signoff `--only slack` on that layout), and the top's mutants and gate-level runs on commits 8ee09a0 and bdf1ac4 (`runs/mutants_s8.rst`, `runs/top_route.rst`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| write rate, slowest port | 980 per mille | 977 on the default seed (975 to 980 over seeds 1 to 8), **missed** after three attempts | bench `test=workload` |
| lookup latency, west edge to result register | 12 cycles | t+11 in the result register, t+16 on `lnk_out` (bound t+20) | bench `test=latency` |
| snoop slots handed out in turn | every snoop | 53 of 53 in turn (47 of 53 out of turn before commit bdf1ac4) | bench `test=latency` |
| mutants caught | 26 of 30, 14 of 20 in control logic | partition 30 of 30, 19 of 20 (the survivor argued equivalent); top 27 of 30, 20 of 20 (survivors argued unreachable or equivalent) | signoff_port_3; top in `runs/mutants_s8.rst` |
| partition cells | about 23,000 | 30,341 routed (25,081 synthesized), **over** | route_port_7 |
| top cells of its own | about 18,000 | 82,119 routed, 11,975 um2; sign-off counts 55,308 against its 54,000, **over** | `runs/top_route.rst` |
| setup at SS, `uwt_port` | 0 | +4.8 ps (func), +973.8 ps (shift) | signoff_port_3 |
| hold at SS, TT, FF, `uwt_port` | 0 | func +30.2 / +15.8 / +1.5 ps, shift +30.2 / +15.8 / +3.1 ps | signoff_port_3 |
| setup at SS, `uwt_top` | 0 | -71.2 ps with the partition's views (182 endpoints), **missed**; flat with the partitions' netlists -249.9 ps, **missed** (before the link budgets counted from the pin) | sign-off on run route_top_5, `scripts/flat_timing.sh` |
| hold at SS, TT, FF, `uwt_top` | 0 | func +0.1 / -9.8 / -23.9 ps, **missed** at TT and FF (a scan path with 110 ps of clock skew), shift alike; flat -46.1 ps at SS | sign-off on run route_top_5 |
| hold buffers | 8% (partition), 10% (top) | partition 6.74%, top 6.12% | `scripts/check_targets.tcl` on runs route_port_7 and route_top_5 |
| SLVT share | at most 35% | partition 0% (LVT 11.5%), top 0% (LVT 13.6%) | `scripts/check_targets.tcl` |
| `core_clk` skew and insertion | 100 ps, 600 ps across levels | 544.6 to 730.6 ps at every register of both levels (185.9 ps skew), macro clock pins 586.2 to 715.6 ps (SS, flat, routed), **missed** | `scripts/clock_targets.tcl`, `runs/top_route.rst` |
| `lnk_clk` skew and insertion | 80 ps, 350 ps from the pin | 31.3 ps, 192.3 to 226.9 ps (SS, flat, routed) | `scripts/clock_targets.tcl`, `runs/top_route.rst` |
| static IR drop | 1% partition, 2% top (3% in all) | not computed: sign-off takes the activity from the workload run, which misses its rate | sign-off |
| DRC after routing, `uwt_port` | none | sign-off's routing check finds 1 violation after five passes (M3 spacing against VSS), no short; its DRC deck finds no fault beyond a stock block's | signoff_port_3 |
| DRC after routing, `uwt_top` | none | 1,852 router violations after three passes (104 shorts), 83 shorts in sign-off's LVS, 98 DRC faults beyond a stock block's, **missed** | run route_top_5, sign-off signoff_top_1 |

## What is closed and what is open

Closed: the interface specification and plan, the review table, the two protocol models (`make model`), the RTL of both levels at full size (frozen, with two changes since), the testbench with its reference model (coverage without the workload run 98.9% of lines and 98.7% of branches in the partition, 99.3% and 99.2% at the top), mutants above their bars, the constraints of both modes, scan insertion and stitching at both levels, the link budgets between the levels counted from each level's pin, the partition through detailed routing, a timing ECO by Vt swaps on its routed wires, fill, GDS and its views with setup and hold met at every corner in sign-off, and the top through detailed routing, fill, GDS and its views, with a first full sign-off run.
The project's own checks exist and were each seen to fail on a bad input: the scan shift simulation (passing on the routed partition's four chains and the routed top's 36), the four-state simulation, flat timing with the clock targets across the levels (run on routed data, failing), and the check of hold-buffer area, SLVT share and utilization (hold buffers and SLVT passing at both levels, the partition's utilization failing).

Open (sign-off's misses and the project's own stand in `signoff/pending`):
- The workload reaches 977 writes per 1000 cycles on its slowest port against 980. Three attempts missed it (credits and spine buffer, rebid priority, a second bid per port), and closing it needs two answers per port per cycle or more banks. While that run fails, sign-off computes no coverage, power or IR drop.
- Cell counts are over the requirements' figures at both levels, and the locked planned sizes (46,000 and 36,000) are twice the requirements' figures, so sign-off's size check is looser than the specification; our own pending rows hold the requirements' figures.
- The partition: one M3 spacing violation against VSS after five detailed routing passes, and its utilization of 59.5% against the 52% outline and the own check's 5-point band (run route_port_7).
- The top (runs route_top_5 and signoff_top_1, `runs/top_route.rst`): setup -71.2 ps at SS and hold -23.9 ps at FF with the partition's views, 1,852 router violations and 83 LVS shorts, the partition's early LEF under the layout where sign-off compares the final one, and slew up to 2.1 ns on the then unbuffered `scan_mode` net. Sign-off's routing check fails 23 of its 26 rule items and its clocks check the core_clk port skew (93.1 ps against 50 ps at SS); its DRC finds 98 faults beyond a stock block's. The flow has changed for several of these since (final views, `scan_mode` buffer, six routing passes), and the top's next route will show what remains. Its gate-level runs fail only on the workload's rate.
- Flat timing across the levels missed setup by 249.9 ps at SS on the link inputs, with the top's hold delay in front of the partition's pins; both levels now count the link budgets from their pin and the hold delay sits inside the partition, but flat timing has not run on it yet. The fabric paths into the partitions missed by up to 180 ps across 150 ps of clock skew between the levels.
- The top's clock: core_clk reaches the registers of both levels after 544.6 to 730.6 ps (185.9 ps skew, flat at SS) against 600 ps and 100 ps. The 600 ps target cannot be met from the west port at SS, since the trunk alone takes about 400 ps to the farthest partition pin (`runs/top_clock_trunk.rst`).
- Claims sent again are chosen lowest slot first, while the hold queue takes its repeats in turn; no bench run measures their waits against the specification.
- The 10 um channels get no rows under the kit's tap rule, so repeaters go in the spine and the edge strips.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench and coverage groups on both levels, the partition through placement with its floorplan check (and the check's rejection of a bad input), the top's synthesis, `signoff run --early` on both levels, and the four-state simulation |
| `make synth`, `make place` | synthesis and placement of both levels, into `build/` |
| `make route-LEVEL`, `make final-LEVEL`, `make gds-LEVEL` | a level's clock tree and routing, fill and extraction, and GDS (LEVEL is `uwt_port` or `uwt_top`); `make eco-LEVEL` runs the ECO on the routed database (Vt swaps on the extracted wires, and at the partition a rerouting step where misses remain), whose database the fill stage takes |
| `make views-LEVEL`, `make reports-LEVEL`, `make handoff-LEVEL` | its timing views and abstract, one corner a session, its timing reports per mode and corner, and the hand-off set (GDS, LEF, Liberty, netlist, SPEF, SDC) |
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
