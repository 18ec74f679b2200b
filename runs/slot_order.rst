Snoop slot order (review row L9)
=================================

The snoop slots hand out the lowest free slot, where the interface specification hands them out in turn, so that a slot number comes back to one set as late as possible.
A bench run that checks the slot each snoop carries to the fabric (``test=slot_order``) was written from the specification on commit b85e1b2 and run with ``signoff run --only design,bench`` at both levels.
It drives 54 snoops on port 0: 18 with every slot free, 14 around three neighbouring slots held by the host and released, and 10 around three scattered held slots.

=====================  =======================================  =======================================
Run                    RTL of this repository                   RTL with the rotating pointer below
=====================  =======================================  =======================================
test=slot_order        BENCH FAIL, 47 of 53 snoops out of turn  BENCH PASS
other runs             as before (workload 977, the rest pass)  as before; link_reset and repeats pass
                                                                with other cycle counts
design check           FAIL, 13 runs against at most 12         FAIL, 13 runs against at most 12
=====================  =======================================  =======================================

The first failure reads:

.. code-block:: text

   ERROR t=247500 ps port=0: snoop on line 3ff87abe8a4e took slot 0, expected 1 (last handed out 0, slots in use 0000000000000000)

Both changes went into the design with commit bdf1ac4.
The check runs at the end of ``test=latency`` (the task ``slot_order``) rather than as a run of its own, so the bench keeps its twelve runs, and on the new RTL it reads:

.. code-block:: text

   NOTE port 0: first snoop after the reset took slot 0
   NOTE port 0: 53 snoops checked for their slot, 0 out of turn

The partition was routed again on that RTL (run route_port_6); the top has not been routed on it yet.
The text below is the record of the first bench run.
``runs/slot_order_bench.patch`` is the bench change as ``git format-patch`` wrote it, and the RTL change, which has only bench evidence (no synthesis, mutants or coverage), is:

.. code-block:: diff

   --- rtl/uwt_snoop_slots.sv	2026-12-21 21:37:20.578864713 +0000
   +++ build_slot/fixed/rtl/uwt_snoop_slots.sv	2026-12-21 21:55:07.958596476 +0000
   @@ -1,11 +1,12 @@
    // Snoop slots: claim, forward, free and respond for up to 16 snoops
    //
   -// A snoop taken from the link gets a free slot and claims its line in the
   -// directory. Once the claim is written the snoop goes to the fabric with the
   -// slot as its id, and the host's response frees the claim and then goes to
   -// the link with the device's id restored. A claim that found its set taken
   -// is sent again 16 cycles after the answer. Claims that exist when the link
   -// enters reset are marked stale, and their responses are not sent to the link.
   +// A snoop taken from the link gets the next free slot in turn and claims its
   +// line in the directory. Once the claim is written the snoop goes to the
   +// fabric with the slot as its id, and the host's response frees the claim and
   +// then goes to the link with the device's id restored. A claim that found its
   +// set taken is sent again 16 cycles after the answer. Claims that exist when
   +// the link enters reset are marked stale, and their responses are not sent to
   +// the link.

    module uwt_snoop_slots (
      input  logic        clock,
   @@ -107,13 +108,26 @@
      endfunction

      // New snoops
   +  // The search starts after the slot handed out last, so that a slot number
   +  // comes back to one set as late as possible.
   +  logic [3:0]  last_taken;
   +  logic [15:0] above_last;
      logic [15:0] take_select;
      logic        take;

   -  assign take_select = lowest(is_free);
   +  assign above_last  = is_free & (16'hfffe << last_taken);
   +  assign take_select = (|above_last) ? lowest(above_last) : lowest(is_free);
      assign snoop_ready = (|is_free) & !freeze & !link_in_reset;
      assign take        = snoop_valid & snoop_ready;

   +  always_ff @(posedge clock) begin
   +    if (!reset_n) begin
   +      last_taken <= 4'd15;
   +    end else if (take) begin
   +      last_taken <= encode(take_select);
   +    end
   +  end
   +
      // Snoop responses from the fabric
      logic [3:0]  response_slot;
      logic        response_match;
