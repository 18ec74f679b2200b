# Doldenhorn-UWT

Doldenhorn-UWT is the unordered-I/O write tracker of one CXL 3 switch port group: eight x8 ports at 64 GT/s, in ASAP7 at 1.0 GHz.
Writes that arrive on two fabric planes are put back in sequence order per port, looked up in a shared directory of back-invalidate snoop claims, and sent to the device with a mark where a claim holds their line.
Completions of marked writes are held until the snoop's response has reached the directory.
Each port is a hardened partition (`uwt_port`, eight copies), and the top (`uwt_top`) holds the sixteen directory banks (`fakeregfile_128x64` macros), the request crossbar and the configuration decoder.

![routed partition](runs/uwt_port_route.png)

**Status: not signed off.** This is the first full pass, still open.
The partition is taken to GDS and its hand-off views, and `signoff` has run on it twice in every mode (16 checks pass in the second run).
The top is placed and has a clock tree on a trunk of our own, but its global route after the tree has not converged, so it is not routed, streamed or signed off.
The RTL is frozen at commit 6a7cacd (see "RTL freeze" in `doc/plan.rst`).
Figures name their run in `runs/README.rst`: the bench and mutants on commit 374281e, the partition's layout on the flow of commit 8fd67a2 with its second sign-off on commit b726511, and the top's placement and clock tree on commits e5ee8e0 and b726511.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| write rate, slowest port | 980 per mille | 977 on the default seed (975 to 980 over seeds 1 to 8), **missed** after three attempts | bench `test=workload` |
| lookup latency, west edge to result register | 12 cycles | t+11 in the result register, t+16 on `lnk_out` (bound t+20) | bench `test=latency` |
| mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | `runs/signoff_port_second.rst` |
| partition cells | about 23,000 | 30,223 routed (24,721 synthesized), **over** | `runs/port_route.rst` |
| top cells of its own | about 18,000 | 70,857 placed, 11,841 um2 after the clock tree and its repair, **over** | `runs/top_clock_trunk.rst` |
| setup at SS, `uwt_port` | 0 | -5.5 ps (17 endpoints, TNS -19.2 ps), **missed** | `runs/port_route.rst`, sign-off |
| hold at SS, TT, FF, `uwt_port` | 0 | func +24.4 / -4.1 / -15.7 ps, shift met / met / -5.1 ps, **missed** | `runs/signoff_port_second.rst` |
| setup at SS, `uwt_top` | 0 | -260 ps after the clock tree and its repair, **missed** | `runs/top_clock_trunk.rst` |
| hold buffers | 8% (partition), 10% (top) | partition 7.64%; top 7.93% after the clock tree | `scripts/check_targets.tcl`, `runs/top_clock_trunk.rst` |
| SLVT share | at most 35% | partition 0% (LVT 4.3%) | `scripts/check_targets.tcl` |
| `core_clk` skew and insertion | 100 ps, 600 ps across levels | about 142 ps and 890 ps at the top's clock tree (SS, estimated wires); partition alone 46 ps, 327 to 373 ps, **missed** | `runs/top_clock_trunk.rst`, `runs/port_route.rst` |
| `lnk_clk` skew and insertion | 80 ps, 350 ps from the pin | 19 ps, 235 to 293 ps (SS, estimated wires) | `runs/port_route.rst` |
| static IR drop | 1% partition, 2% top (3% in all) | not computed: sign-off takes the activity from the workload run, which misses its rate; top not routed | sign-off |
| DRC after routing, `uwt_port` | none | 1,107 after two routing passes, **missed** | `runs/port_route.rst` |

## What is closed and what is open

Closed: the interface specification and plan, the review table, the two protocol models (`make model`), the RTL of both levels at full size (frozen), the testbench with its reference model (coverage without the workload run 98.9% of lines and 98.7% of branches in the partition, 99.3% and 99.2% at the top), mutants above their bars, the constraints of both modes, scan insertion and stitching at both levels, the partition through detailed routing, fill, GDS and its views, and the top's floorplan, placement and clock tree.
The project's own checks exist and were each seen to fail on a bad input: the scan shift simulation, the four-state simulation, flat timing with the clock targets across the levels, and the check of hold-buffer area, SLVT share and utilization.

Open (sign-off's misses and the project's own stand in `signoff/pending`):
- The workload reaches 977 writes per 1000 cycles on its slowest port against 980. Three attempts missed it (credits and spine buffer, rebid priority, a second bid per port), and closing it needs two answers per port per cycle or more banks. While that run fails, sign-off computes no coverage, power or IR drop.
- Cell counts are over the requirements' figures at both levels, and the locked planned sizes (46,000 and 36,000) are twice the requirements' figures, so sign-off's size check is looser than the specification; our own pending rows hold the requirements' figures.
- The top's clock: the trunk and the delay-buffer balance give about 142 ps of skew and 890 ps of insertion across the levels on estimated wires. The 600 ps target cannot be met from the west port at SS, since the trunk alone takes about 420 ps to the farthest partition pin and the partition adds 327 to 373 ps (`runs/top_clock_trunk.rst`).
- The top's global route after the tree does not converge, so the top is not routed, streamed or signed off, and flat timing, the clock targets across the levels and the scan shift simulation have not run on routed data. On the clocked top's netlist the scan shift simulation passes on all 36 chains. The overflow comes from fabric stage cells and hold buffers that the placer put in the strips at the die edge, whose nets cross the partitions on M7. After the tree the top misses setup by 260 ps, and the two levels count the link port budgets from different points (the partition's clock pin at the top, its link flops inside), which also puts those hold buffers on the link inputs.
- The partition's detailed route stops after two passes with 1,107 violations left (31 LVS shorts, 17 DRC faults), and its setup and hold misses are as in the table. Its first ECO (`make eco-uwt_port`) rerouted every net in its first detailed pass and was stopped, so the fill stage still takes the route (`runs/port_eco.rst`). Port buffers are missing on 57 ports.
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
