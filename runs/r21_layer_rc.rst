.. ----------------------------------------------------------------------------
.. r21_layer_rc.rst : estimates with the fitted layer capacitances
.. ----------------------------------------------------------------------------

==============================================
r21: global route with the fitted capacitances
==============================================

1. What changed
===============

Run r21 is commit bf67472's flow with ``LAYER_PARASITICS_FILE =
flow/layer_rc.tcl`` (taken into the flow by commit f8677e3), at 8 threads
from the floorplan on, since flow/tapcell.tcl had changed after run r19's
floorplan. The layer capacitances are those fitted to run r19's extraction
(record r19, section 4).

2. Placement and global route
=============================

Placement came out nearly as run r19's (the placer and repair read wire
capacitance only through timing). At global route, setup repair found 134
violating endpoints that run r19's estimates had not shown, and repaired
them to +0.003 ns with one endpoint left below the repair margin; hold
repair ended at +0.050 ns with 96 hold buffers in 557 s (r19: 128 buffers,
617 s).

3. What happened then
=====================

The run was in detailed routing when the machine was replaced, and its
build folder was lost; it has no routed database and no sign-off figures.
The same flow went on in run r22, a clean-checkout ``make signoff`` of
commit f8677e3.
