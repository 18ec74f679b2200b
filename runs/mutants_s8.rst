Mutants after the snoop slots were handed out in turn
=====================================================

The snoop slots now hand out free slots in turn (commit bdf1ac4), so we ran sign-off's mutant check again at both levels to see whether the draw had moved and what survived.
Each level ran ``signoff run signoff/NAME.toml --only mutants -j 3`` on the bench of bdf1ac4, then again after the bench changes below.
The draw was the same before and after at each level, since it depends only on the RTL.
At the top it still holds the earlier survivors 3, 10 and 98, while 1 and 108 are now caught (by ``test=loss`` and ``test=random`` with seed 2), and 27 is new.

Survivors and answers
---------------------

=====  ======  ============================================  ==============================================
Level  Mutant  Change                                        Answer
=====  ======  ============================================  ==============================================
port   0       ``uwt_snoop_slots.sv`` line 314, slot 7       new phase of ``test=repeats``, caught
               keeps its repeat flag when taken again
port   90      ``uwt_hold_queue.sv`` line 289, entry 10      equivalent under legal stimulus
               takes a look answer in any state
top    3       ``uwt_snoop_slots.sv`` line 171, port 6       not reachable from the top's pins, survives
               sends its free of slot 12 up to twice more
top    10      ``uwt_fabric_channel.sv`` line 41, port 5     changes ``fab_rsp_msg`` only while
               loads its response word whenever free         ``fab_rsp_valid`` is low, survives
top    27      ``uwt_plane_merge.sv`` line 172, bit 2 of     equivalent
               a window slot's age read as 0 on port 5
top    98      ``uwt_snoop_slots.sv`` line 314, slot 12      stale slot phase on port 1 in
               of port 1 stays stale when taken again        ``test=repeats``, caught
=====  ======  ============================================  ==============================================

Port mutant 0 makes slot 7 keep the repeat flag of an earlier claim that was sent again, so the slot's next first claim is treated as a repeat.
It then waits behind the frees and first claims of other slots and behind lower slots sent again, and it counts against the cap of one repeat in four request slots.
The first claim phase of ``test=repeats`` did not see this, because its repeats sat in slots above 7 and a repeat is chosen lowest slot first.
The new phase on port 7 first lets every slot meet a set that port 0 claims, brings the turn round to slot 15 with snoops on free lines, and then holds slots 0 to 6 on claimed sets while bursts of nine snoops on free lines take slots 7 to 15.
Each of those must reach the fabric within 40 cycles of its transfer on ``lnk_snp``, the bench's own bound from the first claim phase.
The RTL needs at most 24 cycles, and the mutant 124 when its run is repeated from the check's command file:

.. code-block:: text

   ERROR t=4323500 ps port=7: snoop on free line 2e144e779726 in slot 7 reached the fabric 124 cycles after lnk_snp while slots 0 to 6 were sent again

With bursts of at most four snoops the mutant needed only 28 cycles against 22 on the RTL, because seven repeats with their 16-cycle wait cannot fill every fourth slot.
The bursts of nine keep first claims and frees waiting, and a first claim must still go ahead of all repeats.

Port mutant 90 is the survivor that the record "Link inputs counted from the link flops, LVT clock trees and the top on a 150 um spine" (section "Sign-off of the partition") argues equivalent.
A look answer for an entry only comes while that entry's look is in flight, so the entry is always in ``LOOK_FLIGHT`` when the forced condition matters.
Sign-off takes the partition with the ``rsp_`` inputs free and cannot use that.

Top mutant 98 keeps slot 12 of port 1 stale after it is taken again following a link reset, so the next snoop in that slot loses its response to the device.
The stale slot phase ran on port 6 only.
It now also runs on port 1 after the main traffic of ``test=repeats``, next to the new phase on port 7, and the repeated run of the mutant fails:

.. code-block:: text

   ERROR t=6789500 ps port=-1: traffic did not drain within 2500 cycles: 3 open, first: port 1 snoop response 0000010c not delivered to the device

Top mutant 27 is equivalent.
A window slot's age is set to 1 when the slot is written and counts up only while it is valid and below ``MERGE_DEPTH`` (8), so a valid slot's age lies between 1 and 8.
With bit 2 read as 0 those ages become 1, 2, 3, 0, 1, 2, 3 and 8, and only 8 still matches, exactly as in the design.
Sign-off's proof did not finish within its time at the top.

Top mutant 10 lets port 5's fabric response stage load its output word in every cycle in which the stage is free, even with nothing to load.
The word loaded then is followed by a cycle with ``fab_rsp_valid`` low, and the next real message loads over it before valid rises again, so every message seen with valid high is the design's.
Only ``fab_rsp_msg`` in idle cycles differs, where the design holds the last message.
The interface specification leaves the message of an idle cycle undefined, so the bench, which is written from the specification, does not check it, and the mutant stays a survivor.
A rule in the specification that the message holds while valid is low would let the bench catch it.

Top mutant 3 lets port 6 choose its free of slot 12 again while that free sits in the choice or request register, so the free goes out up to twice more.
A copy can only do harm if it is taken while the slot waits to send the claim or free of its next snoop.
That does not happen at the top.
A copy waits only for a credit, and a credit comes back with every grant of the port, the free's own grant among them.
So both copies are taken by the time the free's credit arrives, at the latest a cycle before the free's answer, while the slot still waits for it.
The word is clear by then, so the copies are answered ``error``, and a free's answer acts only in ``FREE_FLIGHT``, which the slot cannot reach again before the copies are answered.
We tried a phase that leaves slot 12 of port 6 as the only free slot, with the other fifteen held by the host and every port streaming writes to one bank so that credits come back about once in eight cycles.
It passed with the mutant, and a run with the mutation copied into the RTL showed the copies taken just ahead of the answer, so the phase was not kept:

.. code-block:: text

   DBG 7001 taken slot12 kind 2 state 6 credits 1
   DBG 7009 taken slot12 kind 2 state 7 credits 1
   DBG 7010 taken slot12 kind 2 state 7 credits 1
   DBG 7011 answer free slot12 result 0 state 7
   DBG 7013 take slot12
   DBG 7019 answer free slot12 result 2 state 2
   DBG 7027 answer free slot12 result 2 state 2

Results
-------

============================  =================  =================  =================  =================
Figure                        port, before       port, after        top, before        top, after
============================  =================  =================  =================  =================
caught of 30                  29                 30                 27                 27
caught of 20 in control       19                 19                 19                 20
survivors                     0, 90              90                 3, 10, 27, 98      3, 10, 27
check time                    526 s              573 s              1,292 s            1,107 s
============================  =================  =================  =================  =================

Hung mutants count as caught.
Both levels passed the bars (26 of 30 and 14 of 20) before the change as well.

``signoff run --only design,bench`` after each of the two bench changes gave the same verdict at both levels.
The design check passes, and every run passes except ``test=workload``, which stays at 977 against 980 (the pending row).
The simulation time of the twelve runs on the RTL, as the bench check reports it, was 24.8 s for the partition and 29.5 s for the top after both changes, on a machine shared with place-and-route runs.

The equivalence of mutants 27 and 90 and the reach of mutant 3 rest on the arguments above and on the traces, not on a proof.
