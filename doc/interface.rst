Interface specification
=======================

Doldenhorn-UWT tracks unordered-I/O writes for one CXL 3 switch port group of eight x8 ports.
Each port has a partition (``uwt_port``, instances ``u_port_0`` to ``u_port_7``) and the top (``uwt_top``) holds the sixteen directory banks, the request crossbar and the configuration decoder.
This document gives what is seen at the ports and registers of both levels, and the outcome wherever two requests can meet on one line, set, bank or queue.
Every number that verification needs is given here once.

Message formats
---------------

Write header (96 bits)
~~~~~~~~~~~~~~~~~~~~~~

A write header arrives on ``fab_pl0_hdr`` or ``fab_pl1_hdr`` and leaves on ``lnk_out_data`` with its handle filled in.
The link carries only writes, so ``lnk_out_data`` holds bits 93:0 of the header and the kind field stays behind.

========  ===========  ==============================================================
Bits      Field        Meaning
========  ===========  ==============================================================
95:94     kind         0 write, 1 configuration write, 2 configuration read, 3 reserved
93:82     seq          merge sequence number of the port (writes only)
81:66     tag          requester tag, echoed by the completion
65:58     attr         passed through unchanged
57:46     handle       ignored on input; on ``lnk_out_data`` {mark, bank[3:0], index[6:0]}
45:0      line         line address (address bits 51:6)
========  ===========  ==============================================================

Configuration packet (96 bits, plane 0 only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a header of kind 1 or 2 on plane 0.
It carries no sequence number and takes no part in the merge.

========  ===========  ==============================================================
Bits      Field        Meaning
========  ===========  ==============================================================
95:94     kind         1 write, 2 read
81:66     tag          echoed in the configuration response
39:32     address      register address
31:0      data         write data (ignored for a read)
========  ===========  ==============================================================

All other bits are ignored.

Snoop (64 bits)
~~~~~~~~~~~~~~~

A back-invalidate snoop arrives on ``lnk_snp_data`` and is passed to the fabric on ``fab_rsp_msg`` with its identifier replaced by the port's snoop slot.

========  ===========  ==============================================================
Bits      Field        Meaning
========  ===========  ==============================================================
63:58     opcode       passed through unchanged
57:46     id           device's snoop identifier on the link; {8'h00, slot[3:0]} to the fabric
45:0      line         line address
========  ===========  ==============================================================

The device must not reuse an identifier while a snoop with that identifier is outstanding on the port.

Snoop response (32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~

A snoop response arrives on ``fab_srsp_data`` and leaves on ``lnk_srsp_data`` with the device's identifier restored.

========  ===========  ==============================================================
Bits      Field        Meaning
========  ===========  ==============================================================
31:20     id           {8'h00, slot[3:0]} from the fabric; the device's id on the link
19:0      status       passed through unchanged
========  ===========  ==============================================================

Completion (32 bits)
~~~~~~~~~~~~~~~~~~~~

A completion arrives on ``lnk_cpl_data`` and leaves unchanged on ``fab_rsp_msg``.

========  ===========  ==============================================================
Bits      Field        Meaning
========  ===========  ==============================================================
31:20     handle       {mark, bank[3:0], index[6:0]} as the write carried it
19:16     status       passed through unchanged
15:0      tag          requester tag of the write
========  ===========  ==============================================================

Fabric response (66 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

``fab_rsp_msg[65:64]`` gives the type and ``fab_rsp_msg[63:0]`` the payload.

=====  ========================  ==================================================================
Type   Message                   Payload
=====  ========================  ==================================================================
0      completion                {32'h0, completion}
1      snoop                     the snoop with its id replaced
2      configuration response    {tag[15:0], write, refused, 6'h00, address[7:0], data[31:0]}
=====  ========================  ==================================================================

A configuration response carries the read data for a read, and the data of the packet for a write.
``refused`` is 1 for a hash key write that was not taken, and for an access to an address that holds no register.

Line hash
---------

The bank, index and tag of a line are

* ``bank = line[3:0] ^ key[3:0]``
* ``index = line[10:4] ^ line[17:11] ^ key[10:4]``
* ``tag = line[45:11]``

where ``key`` is the 11-bit hash key register.
Sixteen consecutive lines therefore fall in sixteen different banks, and two lines meet in one set only if they differ in bits 45:11.
The pair (set, tag) identifies the line while the key is unchanged.

Directory
---------

Each bank holds 128 words, one per set, so a set holds at most one claim.

========  ===========  ==============================================================
Bits      Field        Meaning
========  ===========  ==============================================================
63        valid        the set holds a claim
62:28     tag          tag of the claimed line
27:25     owner        port that holds the claim
24:21     slot         snoop slot of the owner
20:1      zero         written as zero
0         parity       even parity over bits 63:1
========  ===========  ==============================================================

After a core reset every bank clears its 128 words, one per cycle, before it serves a request.
A word read with bad parity is answered ``error`` and counted in ``parity_errors``, and the operation then treats the set as free.

Bank operations
~~~~~~~~~~~~~~~

Every request is answered exactly once, with ``clear``, ``hit`` or ``error`` and, for ``hit``, the owner and slot of the claim found.

=======  =================  ==========================================  ===========================================
Kind     Sent for           Bank action                                 Answer
=======  =================  ==========================================  ===========================================
0 write  each merged write   read the set, compare the tag               ``hit`` if valid and the tag matches, else ``clear``
1 claim  a snoop            write {valid, tag, owner, slot} if free     ``clear`` if written, ``hit`` if the set was valid
2 free   a snoop response   clear the word if owner and slot match      ``clear`` if cleared, else ``error``
3 look   a held completion  read the set                                ``hit`` if valid, else ``clear``
=======  =================  ==========================================  ===========================================

Requests to one bank are served one per cycle in the order the bank's arbiter grants them, and each sees the updates of every request granted before it.
A request that lost in the previous cycle wins over a new one.
Otherwise the bank grants by a priority that is the same in every bank, the port number XOR a 3-bit round counter that advances every cycle, so every pair of ports wins half the rounds.
A bid carries only the bank number. The grant is registered, and the granted request enters the bank input register in the next cycle, so a request spends two cycles between the spine buffer and the bank.
A port's next request to a bank bids at the earliest two cycles after its previous one to that bank was granted, so no entry is granted twice.
Requests of one port to different banks can complete in any order.

Request path
------------

A port sends at most one request per cycle on ``req_``, and only while it holds a credit.
The top keeps an eight-entry spine buffer for each port beside its partition.
Each buffer offers one request per cycle to the bank arbiters, the oldest that is not already waiting for its grant.
A request that loses its bank's arbitration stays in the buffer and bids again in the next cycle, in place of the buffer's next offer.
A port therefore gets at most one grant, and one answer, per cycle.
Each request leaves the buffer when granted, and the top then returns one credit on ``req_credit``.
A port starts with no credits after a reset, and the top returns eight once its banks are cleared.
No request is ever answered retry or dropped.

The answer of a granted request reaches the port on ``rsp_`` with its kind and entry number, at a fixed latency from the grant.
In an idle tracker a write header accepted at the top's west edge in cycle t has its lookup answer in the partition's result register by cycle t + 12.
The write then leaves on ``lnk_out`` (``lnk_out_valid`` high) by cycle t + 20 when the link clock runs at the core clock's rate.
The top takes configuration packets off plane 0 before the port, so a port sees only writes and malformed headers.

Port behaviour
--------------

Plane merge
~~~~~~~~~~~

The two planes carry the port's writes with sequence numbers that count up by one, modulo 4096, in any interleaving.
Each plane carries its own writes in increasing sequence order.
The merge delivers them in sequence order, one per cycle.
Let ``head`` be the next sequence number to deliver and ``offset = (seq - head) mod 4096``.

===============================================================================  ======================================================================
Header                                                                           Outcome
===============================================================================  ======================================================================
offset below ``MERGE_DEPTH``                                                     stored, and delivered in order
offset from ``MERGE_DEPTH`` to 2047                                              waits in its plane's input registers until the head moves close enough
offset 4064 or more (one of the 32 numbers just behind the head), declared lost  dropped and counted in ``late``
offset 2048 or more otherwise                                                    dropped and counted in ``dropped``
offset below ``MERGE_DEPTH``, slot in use                                        dropped and counted in ``dropped`` (a duplicate)
kind 1, 2 or 3 reaching the port                                                 dropped and counted in ``dropped``, no sequence used
===============================================================================  ======================================================================

A plane's input registers take up to two headers in the partition, and two more at the top, before its ``ready`` falls.
A header beyond the window waits there, and enters the window in the cycle in which the head has come close enough.

If a header with offset k > 0 enters the window in cycle t and the head is still missing, the head is declared lost once ``MERGE_DEPTH`` cycles from t on have passed without a pause (in cycle t + ``MERGE_DEPTH`` when there is none), unless it is accepted by then.
A head accepted exactly ``MERGE_DEPTH`` cycles after a later header is therefore delivered.
The merge pauses in the two cycles after each cycle in which one of the port's configuration packets waits for the decoder in the output register of the top's plane 0 stage (``fab_pl0_held`` of ``uwt_port``), because a write behind the packet reaches the merge that much later.
A packet that stands in the stage behind a write that the port has not taken does not pause the merge: that write waits for the window to move, so a missing head is still declared lost.
Waiting behind a configuration packet therefore adds nothing to a head's loss time, however long the decoder takes to reach the packet.
Each declared loss advances the head by one and is counted in ``lost``, and a later header that has waited that long makes every missing head before it lost, one per cycle.
``MERGE_DEPTH`` is 8, and the window holds exactly that many headers, indexed by the low bits of the sequence number.
The head bypasses the window whenever its slot is empty.
After a core reset the head is 0.

Writes
~~~~~~

Every delivered write is counted in ``merged`` and then:

* dropped and counted in ``disabled`` while the port is disabled,
* dropped and counted in ``link_reset`` while the port's link is in reset,
* otherwise hashed, placed in the 16-entry answer queue, and looked up.

Writes leave the answer queue on ``lnk_out`` in delivery order, each once its answer has come, with ``mark`` set if the answer was ``hit``.
While the answer queue is full the merge stops.

Snoops
~~~~~~

The port has 16 snoop slots.
It takes a snoop from ``lnk_snp`` only while a slot is free and ``cfg_freeze`` is low, and hands out free slots in turn (round robin), so that a slot number returns to one set as seldom as possible.
The snoop is claimed in the directory and, once the claim is answered ``clear``, passed to the fabric as a type 1 response.
A claim answered ``hit`` is due to be sent again 16 cycles after its answer.
A snoop response on ``fab_srsp`` whose id names a slot that has passed its snoop to the fabric frees the claim, and once the free is answered the response goes out on ``lnk_srsp`` and the slot is released.
A response that names no such slot, or has id bits 31:24 set, is dropped and counted in ``dropped``.
A free answered ``error`` is counted in ``free_errors`` and the response still goes out.
``fab_srsp_ready`` is high whenever the port's core side is out of reset, in every other state of the port.

Completions
~~~~~~~~~~~

A completion whose mark is 0 goes to the fabric as a type 0 response.
A completion whose mark is 1 is counted in ``held`` and enters the 16-entry hold queue, from which it sends a look request to its set.
The first ``hit`` answer records the owner and slot of the claim.
The completion leaves the queue for the fabric when a look is answered ``clear``, or ``hit`` with an owner and slot other than the recorded pair, because a set holds one claim and the one that the write met is then gone.
Otherwise its look is due again 16 cycles after the answer.
While the hold queue is full no completion is taken from ``lnk_cpl``.
Completions leave in any order.

Repeats (claims sent again and looks after the first) take at most one request slot in four.
Due repeats take turns, so that none waits without bound while others repeat.
Claims sent again are taken in slot order, starting after the slot last sent again, and looks sent again in entry order, starting after the entry last sent again.
When a claim and a look are both due, the kind that did not take the last repeat goes first.
The claim and the look to be sent next are each chosen three or more cycles before their request appears on ``req_valid``, and a chosen repeat keeps its place until it is sent, so an entry that falls due after the choice waits for a later turn.
A repeat is due from 16 cycles after its answer until it is sent. While it is due and no first request of the port waits, at most 31 other repeats of its port are sent (15 claims and 16 looks ahead of a claim, or 15 looks and 16 claims ahead of a look).
With credits available and no first request waiting, a due repeat is therefore sent within 128 cycles.

An ``error`` answer only follows a bad parity word, which the bank then overwrites.
A claim answered ``error`` counts as written, a write answered ``error`` leaves with mark 0, and a look answered ``error`` releases its completion.

Fabric responses
~~~~~~~~~~~~~~~~

Configuration responses, snoops and completions share ``fab_rsp``, one message per cycle, with configuration responses first and the other two in turn.
Their order is free.

Configuration
-------------

Registers
~~~~~~~~~

Addresses are those of the configuration packet.
Counters are 16 bits wide, count up by one per event, wrap, and are cleared by a core reset.

========  =================  ======  ========  ==================================================
Address   Register           Access  Reset     Content
========  =================  ======  ========  ==================================================
0x00      ``port_enable``    RW      0xFF      bit n enables the plane headers of port n
0x01      ``hash_key``       RW      0x000     the 11-bit hash key (see below)
0x02      ``claim_count``    RO      0         claims written in the directory and not yet freed
0x03      ``key_refused``    RO      0         hash key writes refused
0x04      ``parity_errors``  RO      0         directory words read with bad parity
0x10+8n   ``merged``         RO      0         port n: writes delivered by the merge
0x11+8n   ``lost``           RO      0         port n: heads declared lost
0x12+8n   ``late``           RO      0         port n: arrivals of a sequence declared lost
0x13+8n   ``dropped``        RO      0         port n: other headers and responses dropped
0x14+8n   ``disabled``       RO      0         port n: writes dropped while disabled
0x15+8n   ``link_reset``     RO      0         port n: writes and completions dropped for a link reset
0x16+8n   ``free_errors``    RO      0         port n: frees answered error
0x17+8n   ``held``           RO      0         port n: marked completions held
========  =================  ======  ========  ==================================================

Reads of unused addresses return 0 with ``refused`` set, and writes to them or to read-only registers are refused and ignored.
The decoder takes configuration packets from the ports' plane 0 inputs in turn, and answers each with a type 2 response on the requesting port's ``fab_rsp``.
A configuration packet accepted on plane 0 holds that plane's ``ready`` low until the decoder has taken it, so writes behind it wait at the west edge and writes ahead of it go on to the port.
The port's merge pauses while the packet waits for the decoder (see "Plane merge"), so the writes behind the packet are not declared lost, counted in ``lost`` or ``late``, or dropped.
A register access takes one cycle, a counter read five, and a hash key write up to 33, and a port's next packet is taken only after its previous response has left on ``fab_rsp``.
A write takes effect before the next packet is taken.

Hash key
~~~~~~~~

A write of ``hash_key`` is taken only if every port is disabled and the directory holds no claim.
The decoder then raises ``cfg_freeze``, which stops every port taking snoops, waits until every port reports idle (no snoop slot in use, no request queued or in flight, empty answer and hold queues) and the claim count is zero, and writes the key, which reaches all eight partitions in the same cycle.
If those conditions do not hold within 32 cycles, the write is refused.
A refused write is counted in ``key_refused`` and answered with ``refused`` set.

Port enable
~~~~~~~~~~~

A disabled port still takes plane headers, so that configuration packets behind its writes reach the decoder.
A change of ``port_enable`` reaches the port within eight cycles of the write, and a write delivered in that interval may be either dropped or looked up.
It delivers them in order and drops the writes (counter ``disabled``).
It still takes snoops, snoop responses and completions.

Resets
------

Resets are active low and asynchronous at the pins, and each level synchronizes each reset in its own domain.
No port accepts a transfer while the logic behind it is in reset.
Each ``ready`` falls as soon as its reset pin is asserted, so that nothing is transferred at the first edge after the reset falls, and an item offered then stays with its sender until the reset ends.

=========================  ====================================================================================
Reset                      Effect
=========================  ====================================================================================
``core_rst_n``             Clears every queue, slot, counter and register, clears the directory, and holds every
                           ``ready`` low, the link-side ones too, until the core side is out of reset.
``lnk_rst_n`` of port n    Empties port n's four link FIFOs, and holds its ``lnk_*_ready`` low until the link side
                           is out of reset. Writes in the answer queue and held completions are dropped and counted
                           in ``link_reset``, and so are writes delivered while the link is in reset. Snoops whose
                           claim is not in flight and not yet written are dropped. A claim in flight completes; one
                           answered ``hit`` is not sent again, and its snoop is dropped. Written claims stay, and
                           their snoops still go to the fabric; their responses free the claims but are not sent
                           to the restarted device.
=========================  ====================================================================================

An answer queue or hold queue entry dropped by a link reset stays reserved until the answer of its request in flight has returned, so that the answer never lands on a later entry.
Writes and snoop responses already in the link FIFOs, completions in the completion FIFO or its input register, and snoops whose claim was never sent, are lost at a link reset and not counted.
A write whose lookup was not yet sent is dropped without it.
A link reset changes nothing in the other ports or in the directory.
In the first cycle after a reset ends, every port that is ready accepts a transfer.

Clocks and modes
----------------

=============  ===========  ================================================
Clock          Period       Domain
=============  ===========  ================================================
``core_clk``   1.000 ns     everything but the link side
``lnk_clk``    0.9997 ns    link side of one partition (``lnk_clk_n`` at the top)
``scan_clk``   10 ns        every flop, shift mode only
=============  ===========  ================================================

Assertion of a reset needs no clock.
When ``core_rst_n`` is released, ``core_clk`` and every ``lnk_clk_n`` whose ``lnk_rst_n_n`` is high must run from two cycles before the release to two cycles after it, and when ``lnk_rst_n_n`` is released, so must ``lnk_clk_n`` and ``core_clk``.

In the functional mode ``scan_en`` and ``scan_mode`` are 0.
In the shift mode the tester drives ``scan_clk`` on all nine clock ports, ``scan_en`` and ``scan_mode`` are 1, resets are held inactive, and clock gates pass the clock.

Ports of ``uwt_top``
--------------------

Vectors of eight carry port n in element n (bits [96n+95:96n] of a header bus).

==================================  ======  =====  ========  =============================================
Port                                Dir     Width  Clock     Use
==================================  ======  =====  ========  =============================================
``core_clk``, ``core_rst_n``        in      1      —         core clock and reset
``fab_pl0_valid``, ``_ready``       in/out  8      core_clk  plane 0 headers, valid/ready
``fab_pl0_hdr``                     in      768    core_clk
``fab_pl1_valid``, ``_ready``       in/out  8      core_clk  plane 1 headers
``fab_pl1_hdr``                     in      768    core_clk
``fab_srsp_valid``, ``_ready``      in/out  8      core_clk  snoop responses from the host
``fab_srsp_data``                   in      256    core_clk
``fab_rsp_valid``, ``_ready``       out/in  8      core_clk  responses to the fabric
``fab_rsp_msg``                     out     528    core_clk
``lnk_clk_n``, ``lnk_rst_n_n``      in      1      —         link clock and reset of port n
``lnk_snp_valid_n``, ``_ready_n``   in/out  1      lnk_clk   snoops from the device
``lnk_snp_data_n``                  in      64     lnk_clk
``lnk_cpl_valid_n``, ``_ready_n``   in/out  1      lnk_clk   completions from the device
``lnk_cpl_data_n``                  in      32     lnk_clk
``lnk_out_valid_n``, ``_ready_n``   out/in  1      lnk_clk   writes to the device
``lnk_out_data_n``                  out     94     lnk_clk
``lnk_srsp_valid_n``, ``_ready_n``  out/in  1      lnk_clk   snoop responses to the device
``lnk_srsp_data_n``                 out     32     lnk_clk
``scan_en``, ``scan_mode``          in      1      scan_clk  shift enable and test mode
``scan_in``, ``scan_out``           in/out  36     scan_clk  chains 0-3 of the top, 4+4n to 7+4n of port n
==================================  ======  =====  ========  =============================================

Every valid/ready channel transfers in a cycle where both are high.
``valid`` must stay high, with its data unchanged, until the transfer.

Ports of ``uwt_port``
---------------------

The fabric and link ports are those of the top without the port number and with single widths, and ``fab_pl0_held`` is added.
The rest face the top's spine.

==========================  ======  =====  ===============================================================
Port                        Dir     Width  Use
==========================  ======  =====  ===============================================================
``core_clk``                in      1      core clock
``core_rst_n``              in      1      core reset, asynchronous, synchronized inside
``fab_pl0_held``            in      1      a configuration packet of this port waits for the decoder in the top's plane 0 output register
``lnk_clk``, ``lnk_rst_n``  in      1      link clock and reset, reset synchronized inside
``req_valid``               out     1      a request
``req_kind``                out     2      0 write, 1 claim, 2 free, 3 look
``req_bank``                out     4
``req_index``               out     7
``req_tag``                 out     35
``req_entry``               out     4      answer queue entry, snoop slot or hold queue entry, by kind
``req_credit``              in      1      one spine buffer entry freed
``rsp_valid``               in      1      an answer
``rsp_kind``                in      2      the request's kind
``rsp_entry``               in      4      the request's entry
``rsp_result``              in      2      0 clear, 1 hit, 2 error
``rsp_owner``               in      3      owner of the claim found (hit)
``rsp_slot``                in      4      slot of the claim found (hit)
``cfg_enable``              in      1      the port's enable bit
``cfg_key``                 in      11     the hash key
``cfg_freeze``              in      1      stop taking snoops
``cfg_idle``                out     1      no snoop slot in use, nothing queued or in flight, queues empty
``cfg_count_select``        in      3      counter to show on ``cfg_count``: select k shows the counter at address
                                           0x10 + 8n + k (0 ``merged`` to 7 ``held``)
``cfg_count``               out     16     the selected counter, two cycles after the select
``cfg_rsp_valid``           in      1      a configuration response for this port, high for one cycle per response
``cfg_rsp_msg``             in      64     its payload
``cfg_rsp_done``            out     1      a configuration response has left on ``fab_rsp``
``scan_en``, ``scan_mode``  in      1      shift enable and test mode
``scan_in``, ``scan_out``   in/out  4      chains 0 to 3, each ending on core_clk flops
==========================  ======  =====  ===============================================================

Chains 0 to 2 hold only ``core_clk`` flops.
Chain 3 starts on the link flops, passes a lockup latch (``DLLx1_ASAP7_75t_R``) whose clock pin sits on the clock net of the last link flop, and ends on the northernmost ``core_clk`` flops (``flow/stitch.tcl``).
In route_port_9 it holds 1,156 link flops, the latch and 836 core flops, so that all four chains have 1,992 flops.
``scan_in[3]`` therefore enters a flop of the ``lnk_clk`` tree, while ``scan_out[3]`` is launched by a ``core_clk`` flop like the other three outputs.
The latch is open while the link clock is low, so the first core flop takes the bit that the last link flop shifted out on the previous edge, whatever the skew between the two trees.
The chains are stitched by location after placement, so their order and the length of chain 3's core tail change with every build.

The top sends a port at most one configuration response at a time and waits for ``cfg_rsp_done`` before the next.
The request issue sends a request only with a credit, so ``req_valid`` never meets a full spine buffer.
