# Doldenhorn-UWT

Doldenhorn-UWT is the unordered-I/O write tracker of one CXL 3 switch port group: eight x8 ports at 64 GT/s, in ASAP7 at 1.0 GHz.
Writes that arrive on two fabric planes are put back in sequence order per port, looked up in a shared directory of back-invalidate snoop claims, and sent to the device with a mark where a claim holds their line.
Completions of marked writes are held until the snoop's response has reached the directory.
Each port is a hardened partition (`uwt_port`, eight copies), and the top (`uwt_top`) holds the sixteen directory banks (`fakeregfile_128x64` macros), the request crossbar and the configuration decoder.

![routed partition](runs/uwt_port_route.png)

![routed top](runs/uwt_top_route.png)

**Status: not signed off.** This is the first full pass, still open.
The partition is taken to GDS and its hand-off views, and its latest `signoff` run ends SIGNOFF OPEN with 20 checks passing: setup, hold, LVS, DRC, clocks and mutants pass, and it is open only on the workload's write rate (bench, gate-level runs, and with them coverage, power and IR drop) and one M3 spacing violation (runs route_port_7 and signoff_port_3, `runs/port_route_s9.rst`).
The top is routed on the partition of route_port_7 in six detailed routing passes, its ECO keeps every wire and swaps 156 cells between Vt flavours (its rerouting step, with hold buffers, larger drivers and new wires, stopped in detailed route with DRT-1231, so the Vt swaps stand), and it is taken through fill, GDS and its views (runs route_top_6 and final_top_5, `runs/top_route_s9.rst`, `runs/top_route_s10.rst`, `runs/top_eco_s11.rst`).
Its latest full `signoff` run (signoff_top_3, on final_top_4) ends SIGNOFF FAIL: routing, DRC, LVS, the macro views and the core_clk port skew pass; the run on final_top_5 (signoff_top_4) was cut off after its rtl check, with the same checks passing up to there. The top misses setup by 22.3 ps at SS on the crossing from partition 0 into the spine, hold on scan inputs fed straight from registers across clock skew (-9.5 / -11.6 ps at SS / FF; TT now meets it), the shift mode's output hold by up to 297.8 ps at the partitions' outputs, the slew limit on 86 pins and the clock slew at TT on 59 clock pins, besides the workload's rate and the cell count.
The RTL was frozen at commit 6a7cacd; commits 8d1f2d3 (the top's fabric stage) and bdf1ac4 (snoop slots handed out in turn) changed it after the freeze, for the reasons given in `doc/plan.rst` ("RTL freeze").
A newer top run, final_top_6 (commit 2bd2faf, `runs/top_rebuild_s12.rst`), routes every net again in its ECO and meets hold but for -3.0 ps at FF, with 37 pins over the slew limit, but misses setup by 35.9 ps at SS on a clock tree that did not repeat the earlier one; it has had only a partial sign-off run, so the figures below stay those of final_top_5.
Figures name their run in `runs/README.rst`: the partition's layout and sign-off (runs route_port_7, signoff_port_3) are on commit a67e9f9 with the RTL of bdf1ac4; the top's route (route_top_6) is on a67e9f9, its ECO, final stage, sign-off (final_top_5, signoff_top_4), own checks and flat timing on commit 77a4bc4 (signoff_top_3 on final_top_4 and commit e4fe5d9 for the checks that signoff_top_4 did not reach), and the top's mutants and gate-level runs in signoff_top_3 with the RTL of bdf1ac4.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| write rate, slowest port | 980 per mille | 977 on the default seed (975 to 980 over seeds 1 to 8), **missed** after three attempts | bench `test=workload` |
| lookup latency, west edge to result register | 12 cycles | t+11 in the result register, t+16 on `lnk_out` (bound t+20) | bench `test=latency` |
| snoop slots handed out in turn | every snoop | 53 of 53 in turn (47 of 53 out of turn before commit bdf1ac4) | bench `test=latency` |
| mutants caught | 26 of 30, 14 of 20 in control logic | partition 30 of 30, 19 of 20 (the survivor argued equivalent); top 27 of 30, 20 of 20 (survivors argued unreachable or equivalent) | signoff_port_3; top signoff_top_3 (survivors in `runs/mutants_s8.rst`) |
| partition cells | about 23,000 | 30,341 routed (25,081 synthesized), **over** | route_port_7 |
| top cells of its own | about 18,000 | 79,601 routed, 11,712 um2; sign-off counts 55,308 against its 54,000, **over** | final_top_5, signoff_top_4 |
| setup at SS, `uwt_port` | 0 | +4.8 ps (func), +973.8 ps (shift) | signoff_port_3 |
| hold at SS, TT, FF, `uwt_port` | 0 | func +30.2 / +15.8 / +1.5 ps, shift +30.2 / +15.8 / +3.1 ps | signoff_port_3 |
| setup at SS, `uwt_top` | 0 | -22.3 ps with the partition's views (2 endpoints; -63.3 ps before the ECO), and -23.6 ps on the output `scan_out[35]`, **missed**; flat with the partitions' netlists -177.1 ps on the fabric ports' paths into the partitions, **missed** | signoff_top_4, `scripts/flat_timing.sh` on final_top_5 |
| hold at SS, TT, FF, `uwt_top` | 0 | func -9.5 / met / -11.6 ps (scan inputs fed straight from registers across clock skew), shift alike, and shift output hold -297.8 / -230.5 / -192.6 ps at the partitions' outputs, **missed**; flat -27.8 ps at SS | signoff_top_4, `scripts/flat_timing.sh` on final_top_5 |
| hold buffers | 8% (partition), 10% (top) | partition 6.74%, top 4.35% | `scripts/check_targets.tcl` on runs route_port_7 and final_top_5 |
| SLVT share | at most 35% | partition 0% (LVT 11.5%), top 0% (LVT 13.6%, run final_top_4) | `scripts/check_targets.tcl` on runs route_port_7, final_top_4 and final_top_5 |
| `core_clk` skew and insertion | 100 ps, 600 ps across levels | 556.5 to 746.9 ps at every register of both levels (190.3 ps skew), macro clock pins 638.9 to 716.2 ps (SS, flat, routed), **missed**; sign-off's port skew 49.9 ps against 50 ps passes | `scripts/clock_targets.tcl` on final_top_4 and route_port_7 |
| `lnk_clk` skew and insertion | 80 ps, 350 ps from the pin | 26.6 ps, 195.2 to 222.3 ps (SS, flat, routed) | `scripts/clock_targets.tcl` on final_top_4 and route_port_7 |
| static IR drop | 1% partition, 2% top (3% in all) | not computed: sign-off takes the activity from the workload run, which misses its rate | sign-off |
| DRC after routing, `uwt_port` | none | sign-off's routing check finds 1 violation after five passes (M3 spacing against VSS), no short; its DRC deck finds no fault beyond a stock block's | signoff_port_3 |
| DRC after routing, `uwt_top` | none | sign-off finds no routing violation, short or open and no DRC fault beyond a stock block's (the router's own report counts 4 after six passes) | route_top_6, signoff_top_3 |

## What is closed and what is open

Closed: the interface specification and plan, the review table, the two protocol models (`make model`), the RTL of both levels at full size (frozen, with two changes since), the testbench with its reference model (coverage without the workload run 98.9% of lines and 98.7% of branches in the partition, 99.3% and 99.2% at the top), mutants above their bars, the constraints of both modes, scan insertion and stitching at both levels, the link budgets between the levels counted from each level's pin, the partition through detailed routing, a timing ECO by Vt swaps on its routed wires, fill, GDS and its views with setup and hold met at every corner in sign-off, and the top through detailed routing, a Vt-swap ECO on its routed wires, fill, GDS and its views, with routing, DRC, LVS and the macro views passing in sign-off.
The project's own checks exist and were each seen to fail on a bad input: the scan shift simulation (passing on the routed partition's four chains and the routed top's 36, run final_top_5), the four-state simulation, flat timing with the clock targets across the levels (run on routed data, failing), and the check of hold-buffer area, SLVT share and utilization (hold buffers and SLVT passing at both levels, the partition's utilization failing).

Open (sign-off's misses and the project's own stand in `signoff/pending`):
- The workload reaches 977 writes per 1000 cycles on its slowest port against 980. Three attempts missed it (credits and spine buffer, rebid priority, a second bid per port), and closing it needs two answers per port per cycle or more banks. While that run fails, sign-off computes no coverage, power or IR drop.
- Cell counts are over the requirements' figures at both levels, and the locked planned sizes (46,000 and 36,000) are twice the requirements' figures, so sign-off's size check is looser than the specification; our own pending rows hold the requirements' figures.
- The partition: one M3 spacing violation against VSS after five detailed routing passes, and its utilization of 59.5% against the 52% outline and the own check's 5-point band (run route_port_7).
- The top (runs route_top_6, final_top_5 and signoff_top_4, `runs/top_route_s10.rst`, `runs/top_eco_s11.rst`): setup -22.3 ps at SS where partition 0's `req_bank` outputs meet the spine registers, whose clock arrives some 190 ps before the partition's registers', and -9.9 ps from the register config_rsp_msg[59], which the ECO slowed for hold; -23.6 ps on the output `scan_out[35]`; hold -9.5 / -11.6 ps at SS / FF on scan inputs fed straight from registers across clock skew, which only a hold buffer and new wires can meet; the shift mode's output hold by up to 297.8 ps at SS, since the partitions' outputs leave about 430 ps after the clock's edge at the port and the budget counts from the top's registers' mean arrival (652.8 ps), as sign-off's constraint check asks; slew over 0.32 ns on 86 pins at SS after the ECO's slew pass (177 before), and clock slew of 79 ps against 60 ps at TT on 59 register clock pins (signoff_top_3). The ECO's rerouting step met hold, setup but for `scan_out[35]`, and slew in its own estimate, with 54 larger clock drivers, 36 hold buffers and 65 slew buffers, but its detailed route stopped with DRT-1231 on a scan enable pin of a neighbouring cell, as every rerouting ECO has so far at both levels. The clock tree stage balances on estimated wires whose branch delays err by 15.6 ps (standard deviation) against the routed ones; a leaf rebalance after routing made the crossings into the partitions worse (`runs/top_eco_s11.rst`). Its gate-level runs fail only on the workload's rate.
- Flat timing across the levels (final_top_5 with route_port_7's partitions) misses setup by 177.1 ps at SS on the fabric stage's paths into the partitions' `fab_pl0_ready` inputs, across about 145 ps of clock skew between the levels and a partition hold buffer behind a 573 ps input slew; hold by 27.8 ps at SS in the functional mode and by 226.1 ps in the shift mode, at the ports, whose budgets the flat analysis counts from the mean arrival over the registers of both levels.
- The top's clock: core_clk reaches the registers of both levels after 556.5 to 746.9 ps (190.3 ps skew, flat at SS) against 600 ps and 100 ps; the top's own registers span 604.9 to 746.9 ps and each partition's about 62 ps. The 600 ps target cannot be met from the west port at SS, since the trunk alone takes about 400 ps to the farthest partition pin (`runs/top_clock_trunk.rst`).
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
