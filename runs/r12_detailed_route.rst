.. ----------------------------------------------------------------------------
.. r12_detailed_route.rst : first detailed route
.. ----------------------------------------------------------------------------

============================
r12: first detailed route
============================

The first run from a clean checkout of commit 7b8d4dd (``make signoff``,
8 threads) reached detailed routing with no global route overflow, and
was stopped in the router's third pass. Its placement, chains, tree and
global route were identical, figure for figure, to those of a run of the
same commit in the working build, as expected at a fixed thread count.

.. code-block:: text

   after the tree       setup +0.050 ns, hold +0.050 ns (placement parasitics)
   global route         overflow 0, setup +0.066 ns after repair, 155 hold buffers
   antennas             142 found after global route, 0 after repair

   pass   violations   time
   0      35,890       21 min
   1      20,338       24 min
   2      18,900       80% done at 25 min

   Viol/Layer      Metal2  Metal3  Metal4  Metal5     (after pass 1)
   Metal Spacing     6405     136     127      26
   Short            11535    1197     395     515

Nine tenths of the violations are shorts and spacing on Metal2, which
carries the pin access of the cells. The cells are packed far above the
starting utilization of 56%: scan flip-flops (64 against 49 um2), the
placement repair, the tree and about 800 hold buffers bring the placed
cell area to over 0.83 mm2 in 1.19 mm2 of free core, and the pin channels
are held to a quarter (run r11), so that 100 um bins of the east region
and the south-west band hold 80 to 99% cells (read from the global-routed
database). At this rate the router would not finish in a working day, and
the violations fell by 7% in the third pass.

Detailed routing is therefore capped at two passes
(``DETAILED_ROUTE_END_ITERATION``), so that the sign-off run takes a routed
database with its violations, and the cell density is the next work.
