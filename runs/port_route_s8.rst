Partition on the new link budget and the slot order fix (route_port_6)
=====================================================================

Run route_port_6 takes the partition from synthesis to GDS and its views on the RTL of commit bdf1ac4 (snoop slots handed out in turn) and the flow of commit 1016a92, whose ECO stage was then corrected in commit a04285c (below).
Two changes set it apart from route_port_5.
The link ports are timed from the ``lnk_clk`` pin at both bounds (``doc/plan.rst``, "Link budgets between the levels"), so the hold delay of the link inputs now sits inside the partition.
The fill stage takes the ECO stage's database, whose first step swaps Vt flavours on the extracted wires and keeps every wire.
OpenROAD ran at 4 threads for placement, 8 for the tree and the ECO and 12 for routing.

Route
-----

Global routing had no overflow (M2 at 57% and M3 at 53% of their tracks).
Detailed routing took five passes and 5,984 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10602.
   [INFO DRT-0199]   Number of violations = 1786.
   [INFO DRT-0199]   Number of violations = 1162.
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 2.

The two left are one M3 spacing against VSS and one M2 recheck.

On the extracted wires the route missed setup by 44.0 ps at SS on the snoop inputs.
The hold repair after the tree put up to 615 ps of delay at SS on a link input (three HB4xp67 and six BUFx2 cells on ``lnk_snp_data[41]``), where its hold at FF asks for about 300 ps at SS.

.. code-block:: text

   After detailed route, extracted
   SS            -44.0      -3715.4         30.2          0.0
   FF            151.6          0.0          1.8          0.0

ECO by Vt swaps
---------------

The resizer's own Vt move changed 38 cells and wanted 98 more, all of them swaps of the hold branches' HB4xp67 cells for faster buffers of another type, which the stage takes back since their pins differ.
The stage therefore also swaps each cell on a setup miss to its next faster flavour itself, wherever hold keeps what it had, and that closed setup in the stage's own session with 176 swaps.
A hold pass then gives cells on hold paths with less than 5 ps their next slower flavour.

.. code-block:: text

   After 38 Vt swaps for setup (98 swaps to other cells taken back)
   SS            -44.0      -2673.5         30.2          0.0
   After 176 more Vt swaps for setup, cell by cell
   SS              0.2          0.0         30.2          0.0
   FF            155.8          0.0          1.8          0.0
   After 17 Vt swaps for hold
   SS              0.2          0.0         25.4          0.0
   FF            156.0          0.0          0.2          0.0

No wire changed, so the database went on to fill and extraction as routed.
The reports, one corner a session, read differently from the stage's session of three corners:

=========================  ===================  ======================  =====================  =====================
Figure                     route, extracted     ECO, before hold pass   ECO of 1016a92         ECO of a04285c
=========================  ===================  ======================  =====================  =====================
setup at SS (report)       -44.0 ps             +5.4 ps                 -0.2 ps                -2.8 ps (TNS -7.0)
hold at SS (report)        n/a                  n/a                     n/a                    +25.4 ps
hold at TT (report)        n/a                  +15.8 ps                +11.3 ps               +11.3 ps
hold at FF (report)        +1.8 ps (stage)      -4.0 ps                 -5.2 ps (TNS -18.0)    +0.2 ps
shift hold SS / TT / FF    n/a                  n/a                     n/a / n/a / +9.2 ps    +30.2 / +17.8 / +9.2
=========================  ===================  ======================  =====================  =====================

The ECO of commit 1016a92 swapped the cells in a session where the router's callbacks dropped the wires of each swapped cell's nets: sign-off's LVS on it found 293 open nets, and its parasitics check failed with them.
Commit a04285c makes the same swaps again on an untouched copy of the routed database, reads the extracted wires again after the resizer's step (whose estimates had stood in for them on the nets it touched), and stops with FLW-184 where a swapped cell's net has no wire.
Its reports are those of the last column.

The stage's session with three corners reads hold at FF about 6 ps better than a session with the FF corner alone, so its hold pass saw no miss where the report has two (``fab_rsp_msg[60]``, an output with its -95 ps budget, and ``lnk_snp_data[47]``).
The 5 ps margin did not cover that, and its swaps cost the setup margin at SS.
After commit a04285c the stage's session read setup at SS 3.0 ps better than the report's (+0.2 against -2.8 ps); the next ECO therefore works to margins of 5 ps of setup and 8 ps of hold (run route_port_7, ``runs/port_route_s9.rst``).

Own checks
----------

``scripts/check_targets.tcl``: 30,341 standard cells (5,299.5 um2), hold buffers 6.74% of the cell area (limit 8%), SLVT 0% (LVT 11.5%), utilization 59.5% of the core, which fails the check's 5-point band around the 52% outline.
The scan shift simulation passes on all four chains (2,541 cycles).
Outline as before: die 137.160 x 68.580 um, core 135.000 x 66.420 um, 52.3% at placement.

These figures are of the ECO of commit 1016a92. Its sign-off run on this layout (partition, all checks) was stopped when the session ended, after its LVS had found the open nets above; the sign-off of the next layout is in ``runs/signoff.csv`` and the README.
