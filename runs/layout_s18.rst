Plane 0 hold flag, supply patches, and both levels on the present RTL
=====================================================================

This record covers the RTL change of commit ed5df66 and its bench case (25c6837), the partition's final stage with the supply patch step (8fa966c, run route_port_14, sign-off signoff_port_9), and the top's build on that RTL (route_top_11).

The plane 0 hold flag
---------------------

``fab_pl0_held`` came from the plane 0 channel's holding register in the top's fabric stage.
That register is high from the cycle after a configuration packet is taken until it leaves, and so also while the packet stands in the stage's skid register behind a write that the partition does not take.
The partition's merge pauses its loss time in the two cycles after each cycle of the flag.
When the port's head is missing and the window is full, the write ahead of the packet waits for the window to move, which only a delivery or a loss does, so the merge paused for ever.

The bench's ``test=config`` now ends with four rounds on port 0 (case ``tests/cases/config_lost_head_packet.txt``): the fabric never sends the head h, plane 1 offers h+1 to h+7, and plane 0 offers k writes from h+8 on, a read of ``merged`` and 16 more writes, for k = 1 to 4.
Built with Verilator as sign-off's bench builds it, seed 1:

.. code-block:: text

   RTL of 2d26863 (before the change), test=config
   ERROR port=0: lost head, read behind 3 writes on plane 0: the read was not answered within 400 cycles
   ERROR port=0: lost head, read behind 3 writes on plane 0: 26 of 26 writes did not leave on lnk_out within 400 cycles
   ERROR port=0: lost head, read behind 3 writes on plane 0: the head was not declared lost
   ERROR port=0: lost head, read behind 3 writes on plane 0: lost went from 2 to 2 and late from 2 to 2, expected one more of each
   BENCH FAIL

   RTL of ed5df66: test=config, test=skew and test=loss
   BENCH PASS (each)

The rounds with one, two and four writes ahead passed on both RTLs, as the issue's analysis expects: with one or two the read reaches the decoder before the window fills, and with four it waits at the west edge.
Commit ed5df66 drives the flag from ``pl0_valid & pl0_packet``, the packet in the stage's output register waiting for the decoder.
``signoff run signoff/uwt_top.toml --only design,bench`` on ed5df66 (run signoff_s18_bench) passed 23 of 23 bench items, write rate 977 per mille.

The change is in the top only; the partition's RTL and netlist are unchanged.
The new flag is two gates behind the stage's registers instead of one register, inside the 800 ps that the partition's constraints leave the top on its fabric inputs.

Partition: supply patches (route_port_14, signoff_port_9)
---------------------------------------------------------

signoff_port_8 had one M4 fault: two patches that the detailed router added to net ``_14001_`` (x = 39.269 to 39.302 and 39.302 to 39.321 µm, y = 8.928 to 8.952 µm) came within 19 and 6 nm of the M4 landing of a VDD rail-to-strap via (x = 39.320 to 39.424 µm, y = 8.898 to 8.922 µm, as the database holds it), where the layer's spacing is 24 nm.

``flow/supply_patches.tcl`` runs in the final stage before fill.
It reads every patch of every signal net from the wire's raw data, indexes the supply shapes (wires and via boxes) of the patches' layers, and writes each wire with a patch that overlaps a supply shape or comes closer than the layer's spacing again without that patch.
A round trip of 4,000 wires through its decoder and encoder with nothing removed gave the same decoded paths, vias and patches (trial patch_s18).

.. code-block:: text

   supply patches: 52744 read, 2 removed on 1 nets, 1 nets with replacements
     _14001_ M4 patch (39269 8928 39302 8952) is 19 dbu from VDD (39320 8898 39424 8922), spacing 24
     _14001_ M4 patch (39302 8928 39321 8952) is 6 dbu from VDD (39320 8898 39424 8922), spacing 24
     _14001_ M4 patch added at (39321 8988) offsets (-84 -12 0 12)

With the two patches removed and nothing added, sign-off's routing check (``--only routing`` on the trial's database) read a Corner Spacing fault within ``_14001_`` at (39.285, 8.964) µm: the patches had closed the corner between the end of the net's wire on the track at y = 8.940 µm (to x = 39.261 µm) and the start of its wire on the track at y = 8.988 µm (from x = 39.309 µm).
The step therefore takes a list of replacement patches, each naming the removed patch it stands for.
For ``_14001_`` the upper wire extends west to x = 39.237 µm on its own track, so the two wires overlap with no corner, 54 nm from the landing; the check then found no fault.
An entry whose removed patch is not found stops the stage (``FLW-0243``, seen on a trial entry with one coordinate changed by 1 nm).

``make handoff-uwt_port reports-uwt_port`` on 8fa966c ran the final stage on route_port_13's late-Vt database (run route_port_14); the late Vt pass and everything before it were not run again.
The abstract and the SS, TT and FF Liberty views came out byte for byte as route_port_13's (md5 compared), and so did the clock latency report that the top's tree reads, so the top's inputs did not change.

``signoff run signoff/uwt_port.toml -j 8 --record`` on 8fa966c (signoff_port_9):

.. code-block:: text

   SIGNOFF PASS uwt_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.002848 hold_slack_ns=0.003124 power_mw=8.0685 cell_area_um2=5241.4
   wire_length_um=1.7635e+05 timed_endpoints=32654
   routing 5 of 5, drc 3 of 3, lvs 7 of 7, gatesim 24 of 24, bench 16 of 16, coverage 5 of 5,
   mutants 2 of 2 (survivor 90 in the hold queue's control, as before), power 4 of 4, ir 2 of 2

The project's own checks on route_port_14: ``scripts/check_targets.tcl`` passed (hold buffers 5.23% of the cell area, SLVT 0.45%, utilization 52.4% placed and 58.8% routed), and ``scripts/scan_shift.sh`` passed on the four chains (2,263 cycles).

The top on the present RTL (route_top_11)
-----------------------------------------

``make build/uwt_top/6_2_route.odb`` and then ``make handoff-uwt_top reports-uwt_top`` built the top from synthesis on the RTL of ed5df66 against route_port_13's views (flow of 8fa966c; route_port_14's views are the same bytes).
Figures at SS unless named otherwise:

.. code-block:: text

   placement          83,021 cells, 11,063.7 um2, utilization 49.2%, setup -168.1 ps (ideal clocks)
   clock tree         target 520.4 ps; 178 delay buffers; top registers 507.5 to 573.5 ps (mean 527.5 ps),
                      partition pins 263.5 to 269.9 ps, estimated flat 481.6 to 536.1 ps at the partition flops
                      after repair: setup -22.4 ps (TNS -2,399.2 ps), hold +27.6 ps at SS and +8.2 ps at FF,
                      4,387 hold buffers (3.75% of the cell area)
   global route       no overflow (M2 31.0%, M4 31.0% of their tracks)
                      before repair: setup -158.2 ps, hold at FF -34.7 ps
                      after repair (1,334 s): setup -65.1 ps (TNS -39,488.2 ps), hold +8.4 ps at SS, -20.1 ps at FF
   detailed route     six passes, 22,398 / 2,956 / 1,843 / 34 / 1 / 1 violations (38 min 56 s at 12 threads);
                      the one left is an M3 spacing fault of _032569_ against VSS, of the family of port_m3_spacing.rst
   ECO                before: setup -90.1 ps; Vt swaps for setup, hold and slew, then every signal net routed again:
                      84,334 nets, 0 violations (3,165 s); after the route -105.7 ps, after the second Vt passes
                      -15.3 ps (TNS -170.3 ps), hold +17.6 / +9.8 / -3.7 ps at SS / TT / FF
   late Vt pass       14 swaps for setup: +5.1 ps; hold unchanged; 5 pins over the slew limit at SS
   supply patches     148,830 patches read, none within spacing of a supply shape
   final reports      func: setup +1.7 / +101.3 / +157.5 ps, hold +17.6 / +9.8 / -3.7 ps (TNS -22.5 ps) at SS / TT / FF
                      shift: hold +20.0 / +14.6 / -3.3 ps

The worst setup paths after global route and through the ECO were those of ``fab_rsp_ready`` into the enables of each port's response channel in the fabric stage (``u_fabric.g_port[n].u_rsp``), as in route_top_9.

The project's own checks on route_top_11:

.. code-block:: text

   check_targets uwt_top: hold buffers 4.06% of the cell area, SLVT 0.02%, utilization 49.2% placed and 49.8% routed: all passed
   scan shift: 36 chains, 3,455 cycles, 0 failing; SCAN-SHIFT PASS after commit 11e0dc4 (see below)
   flat timing (route_top_11 with route_port_14's netlist and parasitics):
     run        setup WNS  setup TNS   hold WNS   hold TNS
     func/SS       -136.2    -6751.8        0.7        0.0
     func/TT        110.6        0.0       -8.5      -46.9
     func/FF        173.0        0.0       -8.9     -133.3
     shift/SS       334.1        0.0      -26.9     -580.9
     shift/TT       504.0        0.0      -29.8    -1771.2
     shift/FF       601.7        0.0      -27.4    -4315.4
   clock targets SS: core_clk registers 457.3 to 606.3 ps (149.0 ps skew), top registers 506.3 to 606.3 ps,
                     partition registers 457.7 to 529.4 ps, macro clock pins 476.9 to 580.1 ps: FAIL
   clock targets FF: PASS; every lnk_clk 199.5 to 233.1 ps, 33.0 ps skew at SS: PASS

The flat setup miss runs from the top's ``config_rsp_msg[16]`` (clock at 606 ps) into ``u_port_3/config_message[16]`` (clock about 480 ps), across the skew between the levels' registers; on final_top_7 (older RTL, west tree) it was -145.7 ps on the fabric stage's paths into the partitions.
The flat hold misses are on the fabric inputs: ``fab_srsp_data`` into ``port_srsp_data`` at FF, and ``fab_pl0_hdr`` into the plane 0 skid registers in the shift mode.

The first scan shift run on the netlist shifted every chain correctly but failed its trace on 80 flops outside the chains: the fabric stage's 32 ready flops, which clear asynchronously with the reset copy ``fabric_reset_n``, and six ready flops in each partition, which the trace did not judge from the top.
Commit 11e0dc4 counts reset copies among the stages that may clear such flops and judges flops inside a hardened block within its own module; the run then passed with the 80 named, and the bad-input case ``stray`` (``decoder_reset_n``'s reset tied off) still failed.

Sign-off of the top
-------------------

``signoff run signoff/uwt_top.toml -j 8 --record`` on 1b88d3c (signoff_top_7) ended SIGNOFF FAIL with 21 checks passing, failing only on pending rows under which nothing failed any more: the three shift output hold rows of the partitions' chain 3, power, IR drop, the gate-level runs and levels.
Commit 11e0dc4 removed them and gave the remaining rows route_top_11's figures.
The same command at ``-j 12`` on 11e0dc4 (signoff_top_8):

.. code-block:: text

   SIGNOFF OPEN uwt_top (not signed off): 25 passed; open: slack, clocks, electrical, goals
   setup_slack_ns=0.001682 hold_slack_ns=-0.003734 power_mw=233.55 ir_drop_pct=0.98
   cell_area_um2=11700 wire_length_um=1.5805e+06 timed_endpoints=62924 logic cells 55,356
   PASS routing 5 of 5, drc 3 of 3, lvs 7 of 7, gatesim 24 of 24, bench 23 of 23, coverage 6 of 6 (100% lines and branches),
        mutants 2 of 2 (29 of 30, control 20 of 20; survivor 10 as before), power 11 of 11, ir 2 of 2, levels 1 of 1
   OPEN slack: hold -3.7 ps at FF in both modes, g_relay[7].u_relay.rsp_slot[2] into g_spine[7].u_buffer.entries[193]'s
        scan input, 14 endpoints, 22.5 ps in all
   OPEN electrical: slew on 5 pins at SS in both modes, worst 0.3223 ns on _098139_/B2 against 0.32 ns
   OPEN clocks: clock slew 89.8 ps at TT on 37 of 12,776 register clock pins in both modes
   OPEN goals: write rate 977 per mille against 980

So both levels stand on the present RTL: the partition at SIGNOFF PASS, the top at SIGNOFF OPEN with every miss on the pending list.
