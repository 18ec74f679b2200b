Protocol models
===============

The tracker adds one ordering rule to the fabric: the completion of a write that met a snoop's claim is never returned before that snoop's response has reached the directory.
The rule rests on three pieces that work together, the directory banks, the request path with its credits, and the port's hold queue.
We check them with two Murphi models before their RTL is written.
The message model covers two ports sharing one directory set, and the bank pipeline model covers one bank cycle by cycle.
Both are checked with rumur by ``make model`` (``model/run.sh``), which runs outside CI and takes about six minutes.

Message model
-------------

``model/uwt_messages.m`` holds two ports, one directory set and two lines that fall in that set with different tags.
Each port has its device, its answer queue, its snoop slots, its hold queue and its spine buffer with credits.
The bank carries out the four operations of the interface specification (write, claim, free, look) in one step each.
The pipeline model below checks that the real bank behaves as if it did.

The actors work as follows.

* The merge delivers a write to either line whenever the answer queue has room and a credit is free, and the lookup is sent at once. A write waiting for a credit behaves like one not yet delivered.
* The bank grants any request in a port's spine buffer, in any order. Requests to one bank are granted in order, but requests to different banks are not, and the model has only one bank, so we allow every order. The answer reaches the port in the step of the grant.
* The device takes a write into a one-entry buffer and completes it at any time, except that a write to a line that the device is snooping is completed only after that snoop's response has arrived. This is the device behaviour that makes a shared channel for snoop responses deadlock (design review R4).
* The device sends a snoop into a free slot. The port claims the set, passes the snoop to the host once the claim is answered clear, and sends the claim again later if it was answered hit.
* The host answers every snoop passed to it, at any time and independently of any completion. The port takes the response at once and sends the free with the next free credit.
* A marked completion enters the hold queue, looks at the set, records the owner and slot of the first hit, and leaves on a clear answer or a hit with another owner or slot. Otherwise it looks again later.
* The link FIFOs are folded into the device. A write goes from the answer queue head into the device's buffer, a completion from the device into the hold queue or to the fabric, and a snoop response from its slot to the device. A link reset is one step, because nothing on the link side moves while it is asserted.

Every message is checked against the state it arrives in, and a message that the state does not expect stops the run with an error.
An answer for an entry or slot that is not waiting for one is an error, and so is a snoop response for an identifier with no snoop outstanding at the device.
Two fields exist only for the checks: ``met_claim`` travels with a write and its completion while the claim it met is still in the directory, and ``old`` marks a snoop sent before its device was reset.

===========================  ==================  ===========================
Item                         Model               Design
===========================  ==================  ===========================
Ports                        2                   8
Directory sets               1, with 2 lines     16 banks of 128
Snoop slots per port         2                   16
Device snoop identifiers     1                   4096
Answer queue entries         1                   16
Hold queue entries           1                   16
Credits per port             2 (1 in traffic)    8
Device write buffer          1                   set by the device
===========================  ==================  ===========================

Two slots per port are needed so that a restarted device can reuse its snoop identifier while the old slot is still in use.
One identifier per device is enough for that, and keeps the device to one snoop at a time otherwise.

The model is run in two configurations, because both ports with link resets and two credits ran well past five minutes.

``messages_link_reset``
    One port sends snoops and can be reset, and the other port sends writes only. The first port to snoop or be reset takes the first role, which keeps the ports symmetric for the checker. Two credits per port.

``messages_traffic``
    Both ports send writes and snoops, without link resets. One credit per port.

Bank pipeline model
-------------------

``model/uwt_bank_pipeline.m`` is one bank, in which every rule is one ``core_clk`` cycle.
In each cycle the arbiter grants one request of any kind to either of two sets, or none.
A granted request spends one cycle in the bank input register while the macro reads its set, and in the next cycle the compare stage takes the word from the update register if it holds the same set, and otherwise the read data.
The compare stage answers, writes the new word into the macro at the end of the cycle, and loads it into the update register.
The macro returns the old word when a read and a write of one address meet at one edge, exactly as ``uwt_dir_ram`` does.
There are no stalls and no other bypass.

=====================  =============================================================
Register or table      Contents
=====================  =============================================================
macro                  one word per set: valid, tag, owner, slot
bank input register    the request granted in the previous cycle
read data              the macro word read for the input register's set
compare stage          the request being answered, with the reference answer
update register        valid, set and word of the last macro write
clear counter          sets cleared since the last core reset
reference directory    the directory with every granted request applied at its grant
=====================  =============================================================

A core reset can fall in any cycle.
It clears the valid bits of the pipeline registers and of the update register and starts the clear sequence, which writes one set per cycle, and the arbiter grants nothing until every set is cleared.
Data registers keep their contents through the reset, as the RTL's datapath registers will.
Frees are offered only with the owner and slot held in the reference, as in the protocol.
Two sets, two tags, two ports and two slots are used, so every sequence of requests to one set or to two sets is covered, with and without idle cycles between them.

Properties
----------

=========  ==========  ========================================================================================
Property   Model       Check
=========  ==========  ========================================================================================
Ownership  messages    The set holds a claim exactly when one slot is between its clear claim answer and its free answer, and the claim names that slot's port, slot and line. A free that does not match the owner and slot in the set is an error.
Data       messages    Covered by the ownership invariant, which ties the directory to the slots.
Data       pipeline    Every answer equals the answer of the reference directory, an idle bank's macro equals the reference, and the update register always holds the macro word of its set.
Order      messages    A completion that reaches the fabric while the claim its write met is still held is an error.
Deadlock   messages    New traffic can stop in any state, after which the tracker must drain. A state without progress is reported by rumur's deadlock check, so a port that is stuck while the other one works is found too. While draining, a claim or look that would get the same answer again is not sent, so that an endless repeat cannot hide a deadlock.
=========  ==========  ========================================================================================

The deadlock check finds states without progress, but not starvation.
For example, a held completion waits for as long as the same owner and slot keep claiming its set between two of its looks, which is possible in principle and not reported.

Results
-------

Each run is rumur 2025.02.02 with four threads, and C compiled with ``cc -O2 -mcx16``.
The three variants at the bottom change one constant of the model and must fail with the error shown, to confirm that the checks can fail.

===============================  ===========  ===========  ======  ==========================================================
Run                              States       Rules fired  Time    Result
===============================  ===========  ===========  ======  ==========================================================
bank_pipeline                    49,618       645,809      1 s     no error
messages_link_reset              16,026,209   95,319,694   175 s   no error, no deadlock
messages_traffic                 12,217,662   51,482,883   98 s    no error, no deadlock
bank_pipeline_no_bypass          2,360        4,097        0 s     fails: bank answer differs from the reference directory
bank_pipeline_no_update_reset    11,915       28,986       0 s     fails: update register differs from the macro word
messages_link_reset_literal      54           115          0 s     fails: write answer for an empty answer queue entry
===============================  ===========  ===========  ======  ==========================================================

The times are from a shared machine and vary by about 10% between runs.
The states explored before a variant fails also vary, because the four threads reach the error along different paths.
``messages_link_reset`` takes more than half of the five-minute limit, so it is the run to cut first if the model grows.

Counterexamples and fixes
-------------------------

Link reset with a request in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification says that a link reset drops the writes in the answer queue and the held completions.
If their entries are freed at once, a lookup or look that is still in the spine buffer or in the bank comes back later with the old entry number, and the port cannot tell it from the answer of a new request.
The model finds this in four steps:

#. Port 1 delivers a write to answer queue entry 0 and sends its lookup.
#. Port 0 delivers a write and sends its lookup.
#. Port 1's link is reset, and entry 0 is freed.
#. The bank grants port 1's lookup, and its answer arrives for an empty entry.

Because requests to different banks complete in any order, the new request can also be answered after the old one.
A write delivered after the reset into the same entry then takes the old write's answer and goes out with the wrong mark.
A completion held after the reset in the same hold entry can take an old look's clear answer for another set and leave while the claim its own write met is still held, which breaks the ordering rule.
The model has one set, so it shows the stale answer itself, and the effect on another set follows from the order of answers across banks.

The fix is the rule that the specification already gives for snoop slots, where a claim in flight completes.
At a link reset every answer queue and hold queue entry is marked dropped.
A dropped entry whose request has been sent and not yet answered stays allocated until the answer arrives, and the answer is then discarded.
Dropped answer queue entries leave from the head in order, without going to ``lnk_out``, and a dropped entry whose request was never sent leaves at once and never sends it.
``cfg_idle`` stays low while a dropped entry waits.
With this rule both configurations pass.
The directed cases are ``tests/cases/model_link_reset_lookup_in_flight.txt`` and ``tests/cases/model_link_reset_look_in_flight.txt``.

Bank bypass
~~~~~~~~~~~

The planned pipeline passes.
Without the bypass, a write lookup granted in the cycle after a claim to the same set reads the macro in the edge where the claim is written, gets the old word, and answers clear instead of hit.
The case ``tests/cases/model_bank_same_set_back_to_back.txt`` covers this and the other one-set and two-set sequences.

Update register after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the update register keeps its valid bit through a core reset, it still holds the last word written before the reset after the clear sequence has emptied the macro.
The first request to that set then takes the old claim from the bypass.
The update register therefore has a valid bit that a core reset clears, and the clear sequence does not load it.
Loading it with each cleared word would work as well.
The case is ``tests/cases/model_bank_core_reset_update_register.txt``.

Snoop responses behind writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As a check of the deadlock detection, we let the device take a snoop response only while its write buffer is empty, as if both shared one link channel.
The model reports a deadlock within 13 steps, in which the device holds a write to the line it is snooping, and the response that would release the write waits behind it.
The separate ``lnk_srsp`` channel of the specification avoids this, and this variant is not part of ``make model``.

Decisions
---------

The specification left these points open, and the models use the choices below.

* After a link reset, a claim in flight that is answered hit is dropped with its slot rather than sent again. A claim answered clear passes its snoop to the fabric from a stale slot.
* Every slot in use at a link reset is marked stale (claim sent, snoop at the host, free sent, or response waiting for ``lnk_srsp``). Its response frees the claim and is then dropped, and the restarted device's snoops use other slots. Claims that are queued, or waiting to be sent again, are dropped with their slot.
* The host answers a snoop without waiting for any completion. If the host waited for the completion of a write that met the snoop's claim, the hold queue would wait for the host and the host for the hold queue.
* The update register is loaded only when the macro is written, and its valid bit is cleared by a core reset.
* A free that does not match the owner and slot of the set is treated as an error of the protocol. The specification answers it ``error``, which happens only after a parity error.

Left out
--------

* The hash key, ``cfg_freeze``, port enable and the core reset are not in the message model. The key is constant, and the core reset clears every state at once.
* Parity errors are not modelled, in either model.
* The plane merge is replaced by writes that appear in order at the answer queue, and ``fab_rsp`` takes every message at once.
* The 16-cycle delay of repeats and the limit of one repeat slot in four are modelled only as "may ask again later".
* Snoop slots are a scalarset, so a snoop takes any free slot. Handing out slots in turn, as the specification asks, is one of those orders, and so is the lowest free slot that the RTL now hands out (review row L9).
* The message model has one set, so requests to different banks are represented only by the free order of grants.
* With one answer queue entry, the in-order release of several answered writes is not exercised.
* Link resets occur on one port only, and that port is the only one that snoops. Both ports snoop only in the run without link resets, which uses one credit per port.
