Claims answered hit across a short link reset
==============================================

A one-line fault in the snoop slots passed every test of CI at commit 61f8eb6.
In the ``CLAIM_FLIGHT`` arm of ``rtl/uwt_snoop_slots.sv``, a claim answered ``hit`` frees its slot when the slot is stale or the link is in reset::

    end else if (stale[slot] | link_in_reset) begin

The fault writes ``stale[slot] & link_in_reset``.
A slot whose claim was in flight when its link went into reset, and whose answer comes after the reset has ended, then waits and sends the claim again.
Once the set is free the claim is written and the stale snoop goes to the fabric, where the Interface specification ("Resets", ``lnk_rst_n``) drops it: a claim in flight completes, and one answered ``hit`` is not sent again.
The fault changes nothing at the pins while the link reset lasts past the answer, and every link reset of the bench did, so no run saw it.
The RTL is not changed.

The test
--------

``test=link_reset`` ends with a new phase, ``stale_hit_phase`` (``tests/cases/link_pulse_stale_hit.txt``).
Port 7 claims a line and the host holds its response.
Ports 0 to 6 then, one after the other, each take a snoop on the same line, whose claim is answered ``hit`` and sent again, and a link pulse that starts just after a core clock edge and ends before the next link clock edge, so that the port's core side sees two cycles of link reset.
The pulse comes 0 cycles after the snoop is taken for port 0 in the first round and one cycle later for each port and round after it, up to 55 cycles over eight rounds, which steps through more than two periods of the repeats.
100 cycles after a round's last pulse the host answers port 7, and the reference model fails the run if a snoop of ports 0 to 6 that was pending at its link reset on that line reaches the fabric.

A port has one pulse per round, since a pulse also ends the port's older stale slots that wait to send their claims again, and so hides a slot that the fault kept alive.
The ports run one after the other and not side by side: in the bench's simulator (Verilator 5.046), two calls of a task that waits on ``lnk_clk[n]`` at the same time share the index, and in a first try the pulses meant for ports 0 and 1 went to port 6.
The same simulator keeps a class-handle local of a task that waits, called again from a loop in another task, from one call to the next instead of starting it at null; the phase sets its handle at each call.
Both were reproduced in examples of 30 lines outside the repository.

Runs
----

The bench was built by Verilator 5.046 from the committed RTL and from a copy with the fault, with this bench, outside sign-off, and ``test=link_reset`` run with ``+seed`` 1 to 6 (run stale_hit_s19):

=======  ====================  ==============================================
Seed     RTL of 61f8eb6        with the fault
=======  ====================  ==============================================
1        BENCH PASS            BENCH FAIL, 9 stale snoops on the fabric
2        BENCH PASS            BENCH FAIL, 9
3        BENCH PASS            BENCH FAIL, 7
4        BENCH PASS            BENCH FAIL, 7
5        BENCH PASS            BENCH FAIL, 8
6        BENCH PASS            BENCH FAIL, 7
=======  ====================  ==============================================

The first of them, with the fault::

    ERROR t=4701500 ps port=5: snoop on line 0049ace27635, pending at a link reset while another claim held its set until after the reset, reached the fabric

With ``MERGE_DEPTH`` set to 20 in ``uwt_port`` and in the reference model, in copies outside the repository, the seed 1 run passes on the committed RTL and fails with the fault (8 stale snoops on the fabric).
The other runs of the bench were not run at that depth.

Sign-off's function groups (``--only lock,design,bench,coverage,mutants``, -j 6) on this bench (commit f64158f) and the RTL of 61f8eb6 (runs signoff_s19_top_function and signoff_s19_port_function):

=====================  ==========================  ==========================
Item                   uwt_top                     uwt_port
=====================  ==========================  ==========================
bench                  23 of 23                    16 of 16
coverage               100% lines and branches     100% lines and branches
mutants                29 of 30, control 20 of 20  30 of 30, control 19 of 20
survivor               10 (``out_load`` stuck 1)   90 (``answer_here`` stuck 1)
bench time, 12 runs    22.5 s                      25.6 s
=====================  ==========================  ==========================

The link reset run took 9,392 cycles and 3.6 s of the top's 22.5 s (``rtl_simulation_s``).
Sign-off's mutants are its own draw and do not include this fault; the survivors are those of earlier runs.
