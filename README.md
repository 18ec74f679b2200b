# Doldenhorn-UWT

Doldenhorn-UWT is the unordered-I/O write tracker of one CXL 3 switch port group: eight x8 ports at 64 GT/s, in ASAP7 at 1.0 GHz.
Writes that arrive on two fabric planes are put back in sequence order per port, looked up in a shared directory of back-invalidate snoop claims, and sent to the device with a mark where a claim holds their line.
Completions of marked writes are held until the snoop's response has reached the directory.
Each port is a hardened partition (`uwt_port`, eight copies), and the top (`uwt_top`) holds the sixteen directory banks (`fakeregfile_128x64` macros), the request crossbar and the configuration decoder.

![routed partition](runs/uwt_port_route.png)

![routed top](runs/uwt_top_route.png)

**Status: not signed off.** This is the first full pass, still open.
The partition is taken to GDS and its hand-off views, and its latest `signoff` run ends SIGNOFF OPEN with 20 checks passing: setup, hold, LVS, DRC, clocks and mutants pass, and it is open only on the workload's write rate (bench, gate-level runs, and with them coverage, power and IR drop) and one M3 spacing violation (runs route_port_8 and signoff_port_4, which repeat route_port_7 and signoff_port_3, `runs/port_route_s9.rst`, `runs/top_late_vt_s13.rst`).
The top is routed on that partition in six detailed routing passes (route_top_7); its ECO swaps Vt flavours, resizes clock drivers, repairs and routes every net again, then swaps flavours once more on the new wires (final_top_6), and a late Vt pass with SLVT among the flavours gives 67 cells on the last setup paths the SLVT flavour (final_top_7, 78 SLVT cells, 0.10%), followed by fill, GDS and its views (`runs/top_rebuild_s12.rst`, `runs/top_late_vt_s13.rst`).
Its latest full `signoff` run (signoff_top_6, on final_top_7) ends SIGNOFF FAIL, but only on the four pending rows of misses that no longer fail, which the run read before they were removed; with the rows removed, `signoff run --only slack` (signoff_only_s13) finds slack open, every miss under its row. Setup now passes at every corner (+5.8 ps at SS), and routing, DRC, LVS, the macro views, mutants, the constraint checks and the core_clk port skew pass. The top misses hold by 3.0 ps at FF on two scan inputs fed straight from a register of the slowest flavour across 62 ps of clock skew, the shift mode's output hold by up to 293.6 ps at the partitions' outputs, the slew limit on 31 pins at SS and the clock slew at TT on 78 clock pins, besides the workload's rate and the cell count.
The RTL was frozen at commit 6a7cacd; commits 8d1f2d3 (the top's fabric stage) and bdf1ac4 (snoop slots handed out in turn) changed it after the freeze, for the reasons given in `doc/plan.rst` ("RTL freeze").
Figures name their run in `runs/README.rst`: the partition's layout (route_port_8) is on commit 9ff8df4 and its sign-off (signoff_port_4) on c97d190, with the RTL of bdf1ac4; the top's route (route_top_7) is on 9ff8df4, its ECO (final_top_6) on 2bd2faf, its late Vt pass, final stage, sign-off (final_top_7, signoff_top_6), own checks and flat timing on commit c97d190; the top's mutants and gate-level runs are in signoff_top_6 with the RTL of bdf1ac4.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| write rate, slowest port | 980 per mille | 977 on the default seed (975 to 980 over seeds 1 to 8), **missed** after three attempts | bench `test=workload` |
| lookup latency, west edge to result register | 12 cycles | t+11 in the result register, t+16 on `lnk_out` (bound t+20) | bench `test=latency` |
| snoop slots handed out in turn | every snoop | 53 of 53 in turn (47 of 53 out of turn before commit bdf1ac4) | bench `test=latency` |
| mutants caught | 26 of 30, 14 of 20 in control logic | partition 30 of 30, 19 of 20 (the survivor argued equivalent); top 27 of 30, 20 of 20 (survivors argued unreachable or equivalent) | signoff_port_4; top signoff_top_6 (survivors in `runs/mutants_s8.rst`) |
| partition cells | about 23,000 | 30,341 routed (25,081 synthesized), **over** | route_port_8 |
| top cells of its own | about 18,000 | 80,461 routed, 11,799 um2; sign-off counts 55,308 against its 54,000, **over** | final_top_7, signoff_top_6 |
| setup at SS, `uwt_port` | 0 | +4.8 ps (func), +973.8 ps (shift) | signoff_port_4 |
| hold at SS, TT, FF, `uwt_port` | 0 | func +30.2 / +15.8 / +1.5 ps, shift +30.2 / +15.8 / +3.1 ps | signoff_port_4 |
| setup at SS, `uwt_top` | 0 | +5.8 ps with the partition's views (-36.8 ps before the late Vt pass); flat with the partitions' netlists -145.7 ps on the fabric stage's paths into the partitions, **missed** | signoff_top_6, `scripts/flat_timing.sh` on final_top_7 |
| hold at SS, TT, FF, `uwt_top` | 0 | func +3.1 / +8.2 / -3.0 ps (two scan inputs fed straight from a register across clock skew), shift alike, and shift output hold -293.6 / -228.0 / -192.3 ps at the partitions' outputs, **missed**; flat -41.6 ps at SS at the fabric inputs | signoff_top_6, `scripts/flat_timing.sh` on final_top_7 |
| hold buffers | 8% (partition), 10% (top) | partition 6.74%, top 4.79% | `scripts/check_targets.tcl` on runs route_port_7 and final_top_7 |
| SLVT share | at most 35% | partition 0% (LVT 11.5%), top 0.10% (LVT 14.4%) | `scripts/check_targets.tcl` on runs route_port_7 and final_top_7 |
| `core_clk` skew and insertion | 100 ps, 600 ps across levels | 533.5 to 706.2 ps at every register of both levels (172.7 ps skew), macro clock pins 651.9 to 720.1 ps (SS, flat, routed), **missed**; sign-off's port skew 43.6 ps at SS (44.2 ps at FF) against 50 ps passes | `scripts/clock_targets.tcl` on final_top_7 and route_port_8 |
| `lnk_clk` skew and insertion | 80 ps, 350 ps from the pin | 26.6 ps, 195.3 to 222.3 ps (SS, flat, routed) | `scripts/clock_targets.tcl` on final_top_7 and route_port_8 |
| static IR drop | 1% partition, 2% top (3% in all) | not computed: sign-off takes the activity from the workload run, which misses its rate | sign-off |
| DRC after routing, `uwt_port` | none | sign-off's routing check finds 1 violation after five passes (M3 spacing against VSS), no short; its DRC deck finds no fault beyond a stock block's | signoff_port_4 |
| DRC after routing, `uwt_top` | none | sign-off finds no routing violation, short or open and no DRC fault beyond a stock block's (the ECO's route of every net left none) | final_top_7, signoff_top_6 |

## What is closed and what is open

Closed: the interface specification and plan, the review table, the two protocol models (`make model`), the RTL of both levels at full size (frozen, with two changes since), the testbench with its reference model (coverage without the workload run 98.9% of lines and 98.7% of branches in the partition, 99.3% and 99.2% at the top), mutants above their bars, the constraints of both modes, scan insertion and stitching at both levels, the link budgets between the levels counted from each level's pin, the partition through detailed routing, a timing ECO by Vt swaps on its routed wires, fill, GDS and its views with setup and hold met at every corner in sign-off, and the top through detailed routing, an ECO that routes every net again, a late Vt pass with SLVT, fill, GDS and its views, with setup at every corner, routing, DRC, LVS and the macro views passing in sign-off.
The project's own checks exist and were each seen to fail on a bad input: the scan shift simulation (passing on the routed partition's four chains and the routed top's 36, run final_top_7), the four-state simulation, flat timing with the clock targets across the levels (run on routed data, failing), and the check of hold-buffer area, SLVT share and utilization (hold buffers and SLVT passing at both levels, the partition's utilization failing).

Open (sign-off's misses and the project's own stand in `signoff/pending`):
- The workload reaches 977 writes per 1000 cycles on its slowest port against 980. Three attempts missed it (credits and spine buffer, rebid priority, a second bid per port), and closing it needs two answers per port per cycle or more banks. While that run fails, sign-off computes no coverage, power or IR drop.
- Cell counts are over the requirements' figures at both levels, and the locked planned sizes (46,000 and 36,000) are twice the requirements' figures, so sign-off's size check is looser than the specification; our own pending rows hold the requirements' figures.
- The partition: one M3 spacing violation against VSS after five detailed routing passes, and its utilization of 59.5% against the 52% outline and the own check's 5-point band (run route_port_7).
- The top (runs route_top_7, final_top_6, final_top_7 and signoff_top_6, `runs/top_rebuild_s12.rst`, `runs/top_late_vt_s13.rst`): hold -3.0 ps at FF on two scan inputs (`g_bank[4].request_index[2]` into `g_bank[3].request_tag[23]`) fed straight from a register of the slowest flavour across 62 ps of clock skew between two banks' clock gates, which only a hold buffer and new wires can meet; the shift mode's output hold by up to 293.6 ps at SS, since the partitions' outputs leave about 430 ps after the clock's edge at the port and the budget counts from the top's registers' mean arrival (650.0 ps), as sign-off's constraint check asks; slew over 0.32 ns on 31 pins at SS, whose drivers need a larger cell and so new wires; and clock slew of 95.3 ps against 60 ps at TT on 78 register clock pins. The ECO's route of every net and its second Vt passes met the earlier hold misses at SS and the output `scan_out[35]`, but this clock tree (cts_top_9) did not repeat the earlier one (cts_top_8) although no input of the stage changed, and the cause is not found. Its gate-level runs fail only on the workload's rate.
- Flat timing across the levels (final_top_7 with route_port_8's partitions) misses setup by 145.7 ps at SS on the fabric stage's paths into the partitions, across the clock skew between the levels; hold by 41.6 / 13.7 / 3.0 ps at SS / TT / FF in the functional mode (the first two at the fabric inputs, whose budgets the flat analysis counts from the mean arrival over the registers of both levels) and by up to 213.6 ps in the shift mode at the partitions' outputs to the ports.
- The top's clock: core_clk reaches the registers of both levels after 533.5 to 706.2 ps (172.7 ps skew, flat at SS) against 600 ps and 100 ps; the top's own registers span 610.6 to 706.2 ps and each partition's about 62 ps. The 600 ps target cannot be met from the west port at SS, since the trunk alone takes about 400 ps to the farthest partition pin (`runs/top_clock_trunk.rst`).
- Claims sent again are chosen lowest slot first, while the hold queue takes its repeats in turn; no bench run measures their waits against the specification.
- The 10 um channels get no rows under the kit's tap rule, so repeaters go in the spine and the edge strips.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench and coverage groups on both levels, the partition through placement with its floorplan check (and the check's rejection of a bad input), the top's synthesis, `signoff run --early` on both levels, and the four-state simulation |
| `make synth`, `make place` | synthesis and placement of both levels, into `build/` |
| `make route-LEVEL`, `make final-LEVEL`, `make gds-LEVEL` | a level's clock tree and routing, fill and extraction, and GDS (LEVEL is `uwt_port` or `uwt_top`); `make eco-LEVEL` runs the ECO on the routed database (Vt swaps on the extracted wires, and at the partition a rerouting step where misses remain), whose database the fill stage takes; at the top a late Vt pass with SLVT among the flavours, `build/uwt_top/6_4_vt.odb`, comes between |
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
