.. ----------------------------------------------------------------------------
.. r20_tree_candidate.rst : a clock tree candidate judged at global route
.. ----------------------------------------------------------------------------

==============================================
r20: macro clustering in the tree, not adopted
==============================================

1. What changed
===============

Run r20 started from run r19's placed database (commit 73ad9ec's flow) and
built the tree with three more options of ``clock_tree_synthesis``:
``-macro_clustering_size 4 -macro_clustering_max_diameter 150
-no_obstruction_aware``. With placement parasitics and ideal routing, the
registers' arrivals on ``clk`` spread over 0.631 ns against 0.786 ns with
the committed tree, and 276 hold endpoints against 375 (database
experiments on r19's placement, outside any run).

2. Global route
===============

Hold repair at global route began with 226 violating endpoints (worst
-0.283 ns, total -2.270 ns), where run r19 began with 136 (-0.067 ns, -0.356
ns). After more than 24 minutes, with 141 hold buffers inserted, the worst
hold had stayed at -0.035 ns (``lattice_b1_hi`` pin ``A_DIN[24]``) since the
40th iteration, and the run was stopped. Run r19's repair had ended at
+0.050 ns after 617 s and 128 buffers.

3. Cause and decision
=====================

Without obstruction awareness two branch buffers move into a pin channel,
and tree nets with pins on both sides of a lattice row rise from 6 to 10;
their wires go round the lattice block's east end, which placement
parasitics leave out. The candidate is not in the flow. Its review is
finding R28 of the design review (doc/design_review.rst, section 3). The
build folder was lost with the machine; the figures above are those read
from its log while it ran.
