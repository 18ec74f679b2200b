Second sign-off run of the partition
====================================

Run: ``signoff run signoff/uwt_port.toml --record -j 4`` on the layout of run route_port_2 (unchanged since the first run), with the configuration and constraints of commit b726511, the bench with ``test=repeats`` added, and the shift-mode constraint that drops the hold check on the synchronizers' first stages.

Verdict: SIGNOFF FAIL, 16 checks passing (13 in the first run).
``mutants`` now passes, and ``crossings`` and ``structure`` pass in a full run.
``slack`` fails only on the two shift-mode rows that the pending list still held, since nothing fails under them any more, and those rows are now removed.
Everything else that fails is on the pending list.

==================================  ===============================  ================================
Item                                first run                        second run
==================================  ===============================  ================================
mutants (all, control)              24 of 30, 14 of 20 (fail)        28 of 30, 18 of 20 (pass)
hold, shift, SS / TT / FF           -25.9 / -25.6 / -29.1 ps         met / met / -5.1 ps (7 endpoints)
worst shift hold path               link FIFO Gray pointer into its  answer queue entry into the next
                                    synchronizer's first stage       flop's SI on the chain
setup, func, SS                     -5.5 ps                          -5.5 ps (same layout)
hold, func, TT / FF                 -4.1 / -15.7 ps                  -4.1 / -15.7 ps (same layout)
lvs, routing, drc                   31 shorts, router leftovers,     unchanged
                                    17 faults
electrical                          57 unbuffered ports              unchanged
power, ir                           not computed                     not computed
==================================  ===============================  ================================

.. code-block:: text

   fail hold/shift/FF: -0.005104 ns (at least 0), answer_queue.entry_data[483]$_DFF_P_/QN
        to answer_queue.entry_data[766]$_DFF_P_/SI; 7 of 15991 endpoints miss, by 0.01995 ns in all
   PASS  mutants      2 of 2 items passed
   PASS  crossings    6 of 6 items passed

The remaining shift-mode misses are on scan paths between neighbouring flops of one tree, 5 ps short at FF after the flow's hold repair, which sees the shift paths through the free scan_en.
Power and IR drop stay uncomputed while the workload run misses its rate, because sign-off takes the activity from that run.
