.. ----------------------------------------------------------------------------
.. r15_tree_buffers.rst : clock tree buffers and routing by density
.. ----------------------------------------------------------------------------

==============================================
r15: clock tree buffers and routing by density
==============================================

Run r14's placement (commit aa03708's flow, scan stitched again with a
buffer at every scan input) was taken through the clock tree, global route
and three detailed routing passes at 8 threads, with one change: the tree
builder was given a buffer list.

The cell area of run r14 was counted by stage. Scan replacement took the
synthesized 668,528 um2 to 764,038 um2, placement repair and stitching to
812,329 um2, and the tree step to 906,723 um2. The tree itself was 1,654
buffers, every one of them ``sg13g2_buf_16``, which is what the builder
chose without a list.

With ``-buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16`` the
builder placed the same number of buffers in less area. The tree step's
log, run r14 then run r15:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_8.

Global route had no overflow, and its repair left +0.065 ns of setup
slack, as before.

===========================  ==============  ========================
Figure                       Run r14         Run r15
===========================  ==============  ========================
Tree buffers                 1,654 buf_16    601 buf_16, 1,053 buf_8
Tree area (um2)              75,025          52,098
Hold buffers after the tree  639             745
Global route overflow        0               0
Setup slack, global route    +0.066 ns       +0.065 ns
Router violations, pass 0    35,890          33,699
Router violations, pass 1    20,338 (r12)    18,405
Router violations, pass 2    18,900 (r12)    17,924
===========================  ==============  ========================

The smaller tree is kept. It does not make the router converge, so the
flow still stops after pass 0.

The markers of the router's last report were counted in 100 um bins of
the die against the bins' cell density (cells over the area that macros
leave free, bins under macros left out). The violations grow with density,
and even bins of 50 to 70% keep about a hundred after three passes.

============  ======  ====================  ====================
Density       Bins    Markers, r14 pass 0   Markers, r15 pass 2
============  ======  ====================  ====================
under 50%     34-35   23 a bin              10 a bin
50 to 70%     24-25   152 a bin             101 a bin
70 to 80%     17-23   240 a bin             128 a bin
80 to 90%     33-36   214 a bin             152 a bin
over 90%      29-39   274 a bin             167 a bin
============  ======  ====================  ====================

The densest bins lie south of the lattice block and east of it, where the
placer packed the logic to its target of 0.82 (the lower bound of 0.79
plus ``PLACE_DENSITY_LB_ADDON``), and the tree and repair added more after
it. Nine tenths of the remaining markers are Metal2 shorts (8,695) and
Metal2 spacing (5,915), most of them 0.2 um squares at via landings. The
counts come from the router's reports, binned by a short script that was
not committed, and were not checked by another tool.
