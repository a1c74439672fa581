.. ----------------------------------------------------------------------------
.. r25_signoff.rst : ECO stage on the routed block, first sign-off
.. ----------------------------------------------------------------------------

=============================================
r25: the ECO stage, and its first sign-off
=============================================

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

Hold was closed by the stage, and the clock slew of two of the three far
registers (the third's buffer fell on a lattice macro, design review
finding R29). Setup was met by repair before routing (+0.050 ns in repair's
own estimate) and missed again after it, on other endpoints than before
(section 3). Which wires came out longer than repair's estimate was not
traced.

3. Sign-off
===========

The first sign-off of the run judged ``build/flow`` rather than the run's
build folder, because ``make signoff`` did not pass its ``WORK_HOME`` to
``signoff run``; commit f15b9fb passes it. The second judged the run's
database and was stopped once its routing check had failed::

    FAIL  routing      5 of 9 items passed, 911 s
          fail rules/Min_Area/Metal2: 7469
          fail rules/Min_Area/Metal3: 1759
          fail rules/Min_Area/Metal4: 588
          fail rules/Metal_Spacing/Metal2: 8
          note: no wire has a patch: extract_parasitics drops them, so
          write the database and the DEF before it

The ECO stage had written its routed database before its second
extraction, but the filled database after it, and the fill is what the
rest of the flow reads. Commit aad85a3 writes both before the extraction.
The checks that had ended by then gave these results, which hold for run
r26 too, since its routed database is the same.

.. code-block:: text

   antenna     passed
   slack       func setup -0.380 ns at slow, 5 endpoints, worst
               u_tetra_interp/out_inks[31] to u_curve_black/knot_low[6];
               hold met at every corner in both modes
   electrical  110 pins over the slew limit at slow (worst 3.902 ns against
               2.507 at u_threshold_matrix/_09969_/B), 10 over capacitance
               (worst 359.3 fF), lattice_b3_lo/b3_hi A_DIN[9] over the slew
               limit at typical (0.621 ns against 0.476) and fast
   clocks      u_ingress/line_count[6] at 160.4 ps at typical, against 150
   ir, power   passed

Sign-off's extraction read setup 0.214 ns better than the stage's own
(-0.380 against -0.594 ns), and the lattice read path, run r22's worst,
no longer missed. Run r26 fills the stage's routed database again and
signs it off.
