.. ----------------------------------------------------------------------------
.. r16_metal2_capacity.rst : Metal2 capacity and the tree's macro mode
.. ----------------------------------------------------------------------------

===================================================
r16, r17: Metal2 capacity and the tree's macro mode
===================================================

Run r15 showed that nine tenths of the router's violations are on Metal2,
the layer that carries every cell's pin access. Two changes were tried on
run r15's placement (commit fd87a51's flow otherwise, 7 threads for global
route, 6 for detailed route). Neither is in the flow of commit fd87a51 or
run r18.

Global route capacity
---------------------

``FASTROUTE_TCL`` is read at the floorplan, and the database keeps its
layer adjustments, so a new value given at global route alone changes
nothing. The adjustments were therefore set in a ``PRE_GLOBAL_ROUTE_TCL``
hook, with placement still under the flow's 0.3, 0.3, 0.1 and 0.1.

=================================  ========  ========  ================
Adjustment, Metal2 to Metal5       Overflow  Metal2    Metal4
=================================  ========  ========  ================
0.3, 0.3, 0.1, 0.1 (run r15)       0         130,496   63,094
0.65, 0.5, 0.15, 0.15              322       78,345    126,476
0.65, 0.3, 0.1, 0.1 (run r16)      0         79,749    112,120
=================================  ========  ========  ================

The Metal2 and Metal4 columns give the global router's demand in tracks.
With Metal3 at 0.5 the horizontal overflow (231 of 322) fell at the lattice
block's east edge, between x 700 and 900 um and y 0 and 400 um, where the
buses from the pin channels turn east. With Metal3 kept at 0.3, global
route moved two fifths of the Metal2 wiring to Metal4 without overflow.

The cost showed in repair. At the start of global route's repair the fast
corner missed hold by 0.128 ns (TNS 0.894 ns) in run r15 and by 0.266 ns
(TNS 6.654 ns) in run r16, worst at the lattice macros' data inputs.
Repair took 1,309 s against 333 s, and left hold at +0.050 ns and setup
at -0.026 ns on one endpoint (``lattice_b2_lo`` A_MEN), against +0.065 ns.
The whole global route step took 36 minutes.

The tree's obstruction mode
---------------------------

In run r15 one branch buffer of the register tree, ``clkbuf_4_0_0_clk_regs``,
stood at the lattice block's east edge (873.6, 381.8 um) and drove leaf
buffers under the block 730 to 840 um to the west, with no repeater. The
tree builder avoids macros by default and had moved the buffer there. Run
r17 built the tree with ``-no_obstruction_aware`` and routed globally with
the adjustments of run r16.

==========================================  ==============  ==============
Figure (after the tree)                     Run r15         Run r17
==========================================  ==============  ==============
Worst clock pin slew, typical, placement    0.442 ns        0.111 ns
clk latency at slow, placement parasitics   1.96 to 3.08    2.09 to 2.85
Hold buffers                                745             660
Setup slack after repair                    +0.055 ns       +0.040 ns
==========================================  ==============  ==============

Global route of run r17 had no overflow. Its repair began with hold at
-0.382 ns (TNS 23.3 ns, 274 endpoints, again at the lattice macros' data
inputs) and took 2,868 s, against 333 s in run r15, to end at +0.037 ns.
A step of that length does not fit the flow's time, so the tree change
was not taken into the flow.

Detailed routing
----------------

The global-routed databases of runs r16 and r17 were routed for two passes
at 6 threads (42 and 39 minutes). The router converged far better than in
run r15, which had the same placement and the flow's Metal2 capacity.

=======================  ========  ========  ========
Router violations        Run r15   Run r16   Run r17
=======================  ========  ========  ========
Pass 0                   33,699    19,747    20,318
Pass 1                   18,405    5,961     6,338
Metal2 spacing, last     5,915     not read  2,421
Metal2 shorts, last      8,695     not read  2,013
=======================  ========  ========  ========

Binned as in run r15, run r17's bins of 50 to 90% density kept 42 to 53
markers each after pass 1, and bins over 90% kept 73. Metal2 is therefore
the layer to relieve, and global route's Metal2 capacity is the setting
that does it, with or without the tree change. Its cost is the longer
hold repair at global route. The flow takes run r16's adjustments from the
commit that follows run r18's record (``flow/global_route_pre.tcl``).

The slews and latencies above were read with OpenSTA on the placed
database with placement parasitics, by a short script that was not
committed. They are not sign-off figures.
