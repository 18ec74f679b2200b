Partition route_port_12 on the mended RTL
==========================================

The partition was built from an empty build folder on the RTL of commit 6cb935c (ready flops cleared with their reset, merge paused behind plane 0 packets), with the flow of 9713c20, by ``make handoff-uwt_port reports-uwt_port``.
Its ECO stage was run again on commit 7603bc8, whose only change is a retry of the ECO's route after DRT-1231, and that change was taken back (3ea3084).
The partition was not finished in this session, and it has no sign-off run.
Figures are at SS with the functional constraints unless a row says otherwise.

Build
-----

======================  ==========  ===========  =========  =========  =====================================
Stage                   setup WNS   setup TNS    hold SS    hold FF    note
======================  ==========  ===========  =========  =========  =====================================
clock tree, repaired    -55.2       -6,169.0     +28.5      +1.9       core_clk 204.4 to 277.4 ps,
                                                                       2,616 hold buffers (4.96%)
global route, repaired  -22.2       -1,178.1     +24.8      -10.4
detailed route          -40.5       -2,456.6     +20.5      -1.5       41.6 minutes at 12 threads,
                                                                       2 faults left
ECO, Vt swaps only      -13.4       -210.8       +20.5      -1.5       route stopped with DRT-1231, main
                                                                       route's wires and 2 faults stand
ECO with retries        -13.3       -214.5       +20.8      +4.0       three attempts, 7,473 s, 893 nets,
                                                                       2,003 violations left
======================  ==========  ===========  =========  =========  =====================================

ECO route and DRT-1231
----------------------

The ECO changed 36 cells (Vt swaps and 34 hold buffers) and routes 772 nets again.
Its detailed route stopped in the third pass (iteration 2) with::

    [ERROR DRT-1231] Pin snoop_slots.g_slot\[0\].stored_snoop\[62\]$_DFF_P_/SI does not have access point

on an untouched scan input, and the stage fell back to its Vt swaps on the main route's wires, which leave the main route's two M3 faults and -1.5 ps of hold at FF.
The stage now tees the router's messages into a string, since the caught error holds only ``DRT-1231``, clears the wires of every net on the blocked cell and on the cells within 1 µm of it, and routes again, at most twice.
In the rerun the same stop came back at the same pin, as the run repeats exactly, and the retry cleared 56 more nets.
The second attempt stopped in its third pass too, at ``hold_queue.entry_state\[0\]\[0\]$_SDFFCE_PP0P_/SI`` (65 more nets cleared).
The third attempt got past the third pass, but its passes ended at 2,013, 2,003, 2,003 and 2,003 violations, most of them M1 and M2 spacing, shorts and minimum area::

    Viol/Layer          M1     M2     M3     V3     M4     V4     V5
    Metal Spacing      564    967     91      0      9      0      0
    Min Area            50      0      0      0      0      0      0
    Short               50     17     19      0      3      0      0
    eolKeepOut           0     84     25      0      3      0      0

That is far worse than the two faults of the fallback, so the retry was taken back, and the stage again falls back to the Vt swaps when its route stops.

Each attempt started again from the first pass, whose count grew from attempt to attempt (3,848, 5,001 and 6,154 violations), so the wires of a stopped attempt are probably not all discarded; this was not looked at further.
Why every stop falls in the third pass and on a scan input was not found either.

A trial of the ECO with a route of every net from the global routes (``eco_full_reroute``, trial port_full_reroute_s16 on the same detailed route) was started at the end of the session at 8 threads.
Its route of 29,421 nets found 11,532 violations in the first pass and 1,555 in the second, and at the stop it was halfway through the third pass with 1,330 and no DRT-1231 so far; it did not finish, so its slack and final count are not known.

Not run
-------

Late Vt pass, fill, views, the partition's sign-off, its own checks and every stage of the top on this RTL.
