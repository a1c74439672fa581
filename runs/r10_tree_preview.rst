.. ----------------------------------------------------------------------------
.. r10_tree_preview.rst : first clock tree and global route
.. ----------------------------------------------------------------------------

=====================================
r10: first clock tree and global route
=====================================

Run r09's placement (commit 9e171fe, chains not yet stitched) was taken
through the clock tree and into global route with the stock tree
arguments plus clusters of 8, a cluster diameter of 60 um and a buffer
distance of 100 um (6 threads). The constraints were read again after the
tree, and timing was repaired with 0.05 ns margins.

==================================  ==========
Figure                              r10
==================================  ==========
worst setup slack after the tree    +0.059 ns
worst hold slack after the tree     +0.050 ns
hold buffers                        388
pin access before global route      300 s
==================================  ==========

Global route left a few dozen Gcells in the two pin channels one or two
tracks over after its 30 congestion iterations. It then began to take the
tree's non-default rule (double spacing) off one clock net at a time and
route again, about two minutes a net, starting with the ring bridge's slot
clocks in channel 1. The run was stopped after six nets. The tree is now
built with ``-apply_ndr none``, so that its nets take single tracks like
every other net.
