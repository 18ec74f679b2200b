# Doldenhorn-UWT

Doldenhorn-UWT is the unordered-I/O write tracker of one CXL 3 switch port group: eight x8 ports at 64 GT/s, in ASAP7 at 1.0 GHz.
Writes that arrive on two fabric planes are put back in sequence order per port, looked up in a shared directory of back-invalidate snoop claims, and sent to the device with a mark where a claim holds their line.
Completions of marked writes are held until the snoop's response has reached the directory.
Each port is a hardened partition (`uwt_port`, eight copies), and the top (`uwt_top`) holds the sixteen directory banks (`fakeregfile_128x64` macros), the request crossbar and the configuration decoder.

![routed partition](runs/uwt_port_route.png)

**Status: not signed off.** This is the first full pass, still open.
The partition is taken to GDS and its hand-off views, and its fourth `signoff` run ends SIGNOFF FAIL with 18 checks passing; it failed only on pending rows that no longer fail (now removed) and on two small timing misses on the fabric side (setup -9.3 ps at SS, hold -4.9 ps at FF), which are now listed.
The top is placed, clocked, routed in detail (1,852 router violations left after three passes), streamed with the partitions, and has its views; its first full `signoff` run ended SIGNOFF FAIL with 12 checks passing (`runs/top_route.rst`), and flat timing of both levels misses setup by 249.9 ps at SS.
The RTL was frozen at commit 6a7cacd; commit 8d1f2d3 changed the top's fabric stage after the freeze, for the reason given in `doc/plan.rst` ("RTL freeze").
Figures name their run in `runs/README.rst`: the partition's layout (run route_port_5) and its sign-off with the bench and mutants, and the top's placement and clock tree (runs place_top_6, cts_top_7), are on commit ac8aa78 (`runs/link_budget_levels.rst`); the top's route, final stage, sign-off, flat timing and clock targets (runs route_top_5, final_top_1, signoff_top_1) are on commit 1fe91d7 and the top's mutants with the bench of commit 9138d15 (`runs/top_route.rst`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| write rate, slowest port | 980 per mille | 977 on the default seed (975 to 980 over seeds 1 to 8), **missed** after three attempts | bench `test=workload` |
| lookup latency, west edge to result register | 12 cycles | t+11 in the result register, t+16 on `lnk_out` (bound t+20) | bench `test=latency` |
| mutants caught | 26 of 30, 14 of 20 in control logic | partition 30 of 30, 19 of 20 (the survivor argued equivalent); top 27 of 30, 18 of 20 with the bench of 9138d15 (24 of 30 before, **failed**) | sign-off on runs route_port_5 and signoff_top_1 |
| partition cells | about 23,000 | 31,179 routed (25,004 synthesized), **over** | `runs/link_budget_levels.rst` |
| top cells of its own | about 18,000 | 82,119 routed, 11,975 um2; sign-off counts 55,308 against its 54,000, **over** | `runs/top_route.rst` |
| setup at SS, `uwt_port` | 0 | -9.3 ps (14 endpoints, TNS -49 ps, plane header inputs), **missed** | sign-off on run route_port_5 |
| hold at SS, TT, FF, `uwt_port` | 0 | func +25.0 / +12.2 / -4.9 ps (2 plane inputs at FF, **missed**), shift +25.8 / +14.0 / +5.7 ps | sign-off on run route_port_5 |
| setup at SS, `uwt_top` | 0 | -71.2 ps with the partition's views (182 endpoints), **missed**; flat with the partitions' netlists -249.9 ps, **missed** | sign-off on run route_top_5, `scripts/flat_timing.sh` |
| hold at SS, TT, FF, `uwt_top` | 0 | func +0.1 / -9.8 / -23.9 ps, **missed** at TT and FF (a scan path with 110 ps of clock skew); shift output hold -290.2 ps on the link outputs, **missed**; flat -46.1 ps at SS | sign-off on run route_top_5 |
| hold buffers | 8% (partition), 10% (top) | partition 6.28%, top 6.12% | `scripts/check_targets.tcl` on runs route_port_5 and route_top_5 |
| SLVT share | at most 35% | partition 0% (LVT 10.4%), top 0% (LVT 13.6%) | `scripts/check_targets.tcl` |
| `core_clk` skew and insertion | 100 ps, 600 ps across levels | 544.6 to 730.6 ps at every register of both levels (185.9 ps skew), macro clock pins 586.2 to 715.6 ps (SS, flat, routed), **missed** | `scripts/clock_targets.tcl`, `runs/top_route.rst` |
| `lnk_clk` skew and insertion | 80 ps, 350 ps from the pin | 31.3 ps, 192.3 to 226.9 ps (SS, flat, routed) | `scripts/clock_targets.tcl`, `runs/top_route.rst` |
| static IR drop | 1% partition, 2% top (3% in all) | not computed: sign-off takes the activity from the workload run, which misses its rate | sign-off |
| DRC after routing, `uwt_port` | none | sign-off's routing check finds 6 violations after five passes (end-of-line and spacing on M2 and M3), no short; its DRC deck finds no fault beyond a stock block's | sign-off on run route_port_5 |
| DRC after routing, `uwt_top` | none | 1,852 router violations after three passes (104 shorts), 83 shorts in sign-off's LVS, 98 DRC faults beyond a stock block's, **missed** | run route_top_5, sign-off signoff_top_1 |

## What is closed and what is open

Closed: the interface specification and plan, the review table, the two protocol models (`make model`), the RTL of both levels at full size (frozen, with one change since), the testbench with its reference model (coverage without the workload run 98.9% of lines and 98.7% of branches in the partition, 99.3% and 99.2% at the top), mutants above their bars, the constraints of both modes, scan insertion and stitching at both levels, the partition through detailed routing, fill, GDS and its views, the link budgets between the levels, and the top through detailed routing, fill, GDS and its views, with a first full sign-off run.
The project's own checks exist and were each seen to fail on a bad input: the scan shift simulation (passing on the routed partition's four chains and the routed top's 36), the four-state simulation, flat timing with the clock targets across the levels (run on routed data, failing), and the check of hold-buffer area, SLVT share and utilization (passing at both levels).

Open (sign-off's misses and the project's own stand in `signoff/pending`):
- The workload reaches 977 writes per 1000 cycles on its slowest port against 980. Three attempts missed it (credits and spine buffer, rebid priority, a second bid per port), and closing it needs two answers per port per cycle or more banks. While that run fails, sign-off computes no coverage, power or IR drop.
- Cell counts are over the requirements' figures at both levels, and the locked planned sizes (46,000 and 36,000) are twice the requirements' figures, so sign-off's size check is looser than the specification; our own pending rows hold the requirements' figures.
- The partition misses setup by 9.3 ps at SS on plane header inputs and hold by 4.9 ps at FF on two plane inputs, both from the core side's boundary budget, and its utilization is 59.2% against the 52% outline and the own check's 5-point band. An ECO repaired both misses in its own estimate with 79 Vt swaps, but its detailed routing stopped with DRT-1231 in the third pass and wrote no database, so the fill stage still takes the route (`runs/port_eco.rst`).
- The top (runs route_top_5 and signoff_top_1, `runs/top_route.rst`): setup -71.2 ps at SS and hold -23.9 ps at FF with the partition's views, 1,852 router violations and 83 LVS shorts, slew up to 2.1 ns on the unbuffered `scan_mode` net, the shift mode's output hold on the link outputs (-290.2 ps, from the shift SDC's reference), the partition's early LEF under the layout where sign-off compares the final one, and every gate-level run failing from random starts on a link-side ready or valid in the first link reset, whose cause is not yet found. Sign-off's routing check fails 23 of its 26 rule items and its clocks check the core_clk port skew (93.1 ps against 50 ps at SS), while sdc, constrained and exceptions pass; its DRC finds 98 faults beyond a stock block's (`runs/top_route.rst`).
- Flat timing across the levels misses setup by 249.9 ps at SS: with the partitions' registers in view, the link inputs count from the link flops' mean arrival, and the top's hold delay on them (about 220 ps at SS) leaves the partition too little; the fabric paths into the partitions miss by up to 180 ps across 150 ps of clock skew between the levels.
- The top's clock: core_clk reaches the registers of both levels after 544.6 to 730.6 ps (185.9 ps skew, flat at SS) against 600 ps and 100 ps. The 600 ps target cannot be met from the west port at SS, since the trunk alone takes about 400 ps to the farthest partition pin (`runs/top_clock_trunk.rst`).
- The snoop slots hand out the lowest free slot where the specification hands them out in turn (review row L9), and claims sent again are chosen lowest slot first. A bench run for the first fails on this RTL and passes with a rotating pointer; both join the design together with a partition run. No bench run checks the second.
- The 10 um channels get no rows under the kit's tap rule, so repeaters go in the spine and the edge strips.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench and coverage groups on both levels, the partition through placement with its floorplan check (and the check's rejection of a bad input), the top's synthesis, `signoff run --early` on both levels, and the four-state simulation |
| `make synth`, `make place` | synthesis and placement of both levels, into `build/` |
| `make route-LEVEL`, `make final-LEVEL`, `make gds-LEVEL` | a level's clock tree and routing, fill and extraction, and GDS (LEVEL is `uwt_port` or `uwt_top`); `make eco-uwt_port` runs the ECO (timing repair on extracted wires, more routing passes) on the routed database, which the fill stage does not take yet |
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
