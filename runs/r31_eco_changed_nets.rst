.. ----------------------------------------------------------------------------
.. r31_eco_changed_nets.rst : ECO round routing only its changed nets
.. ----------------------------------------------------------------------------

=================================================
r31: an ECO round that routes only changed nets
=================================================

1. Trial
========

Each ECO round extracts the routed block in its own session, repairs it
and then routes the whole block again, because a router given the block
with only the changed nets unrouted had met some 490,000 violations (run
r25) or stopped with DRT-1010 (run r19). The patch trials of run r30 point to
the cause. After an extraction in the same session, the router refused the
block's wires as non-orthogonal (DRT-1010), so the extraction had changed
the wires that it read. Run r31 tried the
first ECO round on run r22's routed database with the extraction moved to a
session of its own. The round read that SPEF, repaired as commit 37b4287's
stage does, and unrouted only the nets of new, resized or moved cells.

The trial ran from a scratch copy of ``flow/eco.tcl`` with those two
changes, at 4 threads beside other runs. Its repair reached exactly the
figures of run r28's first round, so the SPEF read in was equal in content
to the stage's own extraction. No database of it is used further.

2. Results
==========

The router met 11,118 violations in its first pass on the 1,722 changed
nets (run r28's first round, routing the whole block: 18,751) and ended at
0 after 7 passes, then at 0 again after two rounds of diodes (54 and 2).
The round took 102 minutes at 4 threads, its extraction included, against 63 at 8 for run r28's.
The lines below are each round's own extraction, worst over the slow and
fast corners under the flow's constraints.

.. code-block:: text

   r28 round 1, whole block   after  setup -0.109 ns (3)  hold -0.089 ns (30)  electrical 23 pins
   r31 round 1, changed nets  after  setup -0.213 ns (4)  hold -0.114 ns (33)  electrical 15 pins

Keeping the unchanged nets' wires removed the slew misses of long nets that
the whole-block route had made (run r28's round 1: ``_647_`` at 2.66 ns).
The 15 pins left are fanout counts that include antenna diodes, which
sign-off does not count, and two pins 0.01 ns over 0.30 ns. Setup and hold
after routing came out worse than with the whole-block route. The loss
therefore lies in the changed nets themselves, whose placement estimates
read lighter than their routes, and not in the unchanged nets' new routes.

3. Not checked
==============

The trial ran one round and was not carried to sign-off. Whether a second
round on this footing closes timing, and whether the repair margins of the
HTP specification (section 9.1) suit it, is untested. The flow keeps the
whole-block route.
