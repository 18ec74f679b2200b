Readies at a reset's first edge, and writes lost behind plane 0 packets
========================================================================

Two faults of the RTL, both found against the Interface specification, and the mends of commits 6cb3c06 and 6cb935c.

Readies at the edge where a reset is asserted
---------------------------------------------

Every ready at a port came from a flop with a synchronous reset.
The reset synchronizers assert at once, but those flops cleared only at the next edge, so a ready was still high at the first edge after its reset fell between two edges, and the item taken there was cleared with its stage.
The bench's new phases (``test=core_reset`` and ``test=link_reset``) hold a header on each plane, a snoop response, a snoop and a completion valid across a reset that falls 0.4 ns after a ``lnk_clk_0`` edge, and watch every edge for a transfer while the reset behind it is low.
On 9713c20 the watch fired on every port's ``fab_pl0``, ``fab_pl1``, ``fab_srsp``, ``lnk_snp`` and ``lnk_cpl``::

    ERROR t=3679500 ps port=0: uwt_top fab_pl0[0]: transfer at a core_clk edge while core_rst_n is low
    ERROR t=3679946 ps port=0: uwt_top lnk_cpl_0: transfer at a lnk_clk_0 edge while core_rst_n is low
    ERROR t=3622963 ps port=0: uwt_top lnk_snp_0: transfer at a lnk_clk_0 edge while lnk_rst_n_0 is low

The first mend (6cb3c06) gated each ready pin with its synchronized reset.
Its partition build (route_port_11) was stopped after the global route, because the gate put the reset's buffer tree into the link outputs' budget::

    Startpoint: core_reset_at_link_sync.stages[1]$_DFF_PN0_
    Endpoint: lnk_snp_ready (output port clocked by lnk_clk)
      70.9  343.6 ^ core_reset_at_link_sync.stages[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
      66.1  409.7 ^ _30295_/Y (OA21x2_ASAP7_75t_L)
      40.7  450.4 v _40503_/Y (NOR2x2_ASAP7_75t_L)
            -113.5   slack (VIOLATED)

The second (6cb935c) clears the ready flops asynchronously with the synchronized reset, so the pins are again driven straight from a flop.
These flops carry no scan, like the synchronizers.

==========================  ================  ===================  ================
Partition, SS               route_port_10     route_port_11        route_port_12
==========================  ================  ===================  ================
RTL                         before the mend   pins gated           flops cleared
global route, repaired      -36.3 ps          -113.5 ps            -22.2 ps
hold at FF, repaired        -1.1 ps           -14.6 ps             -10.4 ps
==========================  ================  ===================  ================

Writes lost behind configuration packets
----------------------------------------

The top holds a port's plane 0 behind a configuration packet until the decoder takes it, and the decoder serves one packet at a time, and a port's next only after its response has left.
The merge meanwhile aged the headers that plane 1 delivered and declared the missing heads lost, although the fabric had sent both planes without skew.
The bench's new phases in ``test=config`` run three 64-write streams with both planes valid in every cycle: two counter reads back to back on port 0, a read and a ``port_enable`` write on port 3 behind a ``fab_rsp`` that takes nothing for 25 cycles, and one counter read on every port in the same cycle.
On 9713c20 they lost 2, 2 and 71 heads (10, 14, 18, 21, 0, 0, 2 and 6 on ports 0 to 7)::

    two reads in the stream: 2 of 64 writes never left on lnk_out
    lost went from 0 to 2 and late from 0 to 2

The mend (6cb3c06) flags each port's hold on the new partition input ``fab_pl0_held``, and the merge does not count the flagged cycles, delayed by two, toward a loss.

After both mends (merge f257877) all twelve bench runs pass, 23 of 23 items at the top and 16 of 16 at the partition in ``signoff run --only design,bench``, and the three phases also pass with seeds 2 to 7.

Not checked
-----------

The bench sees only the top's pins, since sign-off refuses a bench that reaches inside the design.
The partition's fabric-side readies at a core reset's first edge are therefore not observed: the top's fabric stage, which the same reset clears, stands in front of them.
