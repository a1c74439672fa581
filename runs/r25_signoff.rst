.. ----------------------------------------------------------------------------
.. r25_signoff.rst : ECO stage on the routed block, and sign-off
.. ----------------------------------------------------------------------------

=========================================
r25: the ECO stage, and the closing run
=========================================

1. Run
======

Run r25 is commit a67cba0's ``make signoff SIGNOFF_ARGS=--record`` at 8
threads, in a build folder that held run r22's databases up to the routed
one (``5_2_route.odb``). The flow of commit a67cba0 up to routing equals
run r22's commit f8677e3 but for the clock balancing option, which is off.
A clean-checkout ``make signoff`` of a67cba0 (run r24) gave databases with
the same checksums as run r22's at every stage it reached, from synthesis
through the clock tree, and was then stopped to free the machine. The
copied files were given newer times in stage order, so that make started
at the ECO stage. The checkout was moved on to commit 2134daa before
sign-off started; that commit changed only ``signoff/pending`` and run
records.

2. ECO stage
============

``flow/eco.tcl`` took 54 minutes. Its extraction (OpenRCX, the platform's
rules, capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off
scales its corner SPEF files) read the routed block as follows::

    ECO before setup   -0.688 ns (47 endpoints)  hold   -0.091 ns (34 endpoints)  electrical 171 pins
    ECO after  setup   -0.594 ns (26 endpoints)  hold    0.042 ns (0 endpoints)  electrical 128 pins

Between the two it repaired slew, capacitance and fanout (42 buffers on 58
nets), resized four ``sg13g2_buf_4`` leaves to ``sg13g2_buf_8`` and put a
buffer half-way to three registers far from their leaves, then repaired
setup (50 endpoints, 51 cells resized) and hold (87 endpoints, 85 hold
buffers) at the flow's margins of 0.05 ns. Only the new and resized cells
were placed (at most 105.8 um from where repair put them), 369 nets had
changed, and the block was routed again from global route's guides::

    [INFO DRT-0199]   Number of violations = 18094.
    [INFO DRT-0199]   Number of violations = 4731.
    [INFO DRT-0199]   Number of violations = 4462.
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 20 net violations.
    [INFO GRT-0015] Inserted 41 diodes.
    ... 1231, 93, 72, 0
    [INFO ANT-0002] Found 0 net violations.

Routing only the changed nets was tried first, on a copy of the same
database: the router met about 490,000 violations in its first pass, and
was stopped. Run r19's database had stopped the router with DRT-1010 on the
kept wires into the macro and port pins. Routing the whole block again
costs about as long as the route stage.

Hold and the clock pins were closed by the stage. Setup was met by repair
before routing (+0.050 ns in repair's own estimate) and missed again after
it. The buffers that repair put on the lattice read path and on the slow
nets had placement-estimated wires, and the router laid them around the
lattice block.

3. Sign-off
===========

@@SIGNOFF
