.. ----------------------------------------------------------------------------
.. r22_signoff.rst : clean-checkout make signoff with the fitted wire load
.. ----------------------------------------------------------------------------

================================================
r22: clean-checkout make signoff, routed to zero
================================================

1. Run
======

Commit f8677e3 was cloned into an empty folder and ``make signoff
SIGNOFF_ARGS=--record`` ran at 8 threads, from synthesis to the own checks.
The flow is run r19's (row cut, shared ties, channel caps of 50%, the
smaller tree buffers, routing to convergence with antenna repair after it)
with the per-layer capacitances of flow/layer_rc.tcl. The clone held no
copy of the locked limits beside it, so the lock check read N/A there.

The stages took the following times.

===================  ========
Stage                Time
===================  ========
Synthesis            1:35
Global placement     2:56
Repair after place   1:07
Clock tree           2:24
Global route         21:34
Detailed route       54:07
Final report, GDS    2:34
===================  ========

2. Placement and route
======================

Setup repair at global route found the same 134 endpoints as run r21 and
ended at +0.003 ns, hold at +0.050 ns after 96 hold buffers (476 s).
Global route had no overflow, with Metal2 at 67% and Metal3 at 63%. The
region densities at global placement (check-floorplan on
``3_3_place_gp.odb``) were 62.1% in the east region, 60.5% in the
south-west band, 17.8 and 17.3% in the two pin channels and 16.5% in the
lattice block, against the limit of 65%.

The router reached zero in four passes, and the two antenna rounds that
followed routed clean again::

    [INFO DRT-0199]   Number of violations = 17902.
    [INFO DRT-0199]   Number of violations = 4807.
    [INFO DRT-0199]   Number of violations = 4563.
    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 38 diodes.
    ... 701, 70, 27, 0
    [INFO GRT-0015] Inserted 3 diodes.
    ... 131, 39, 22, 0
    [INFO ANT-0002] Found 0 net violations.

3. Sign-off
===========

The sign-off run was stopped from outside after 2,129 s, with every check
done but the verdict, the goals, the faults and the record, when another
run's processes were stopped; the figures below are those it had printed.
Routing, antenna and LVS passed, and their rows in ``signoff/pending``,
which still described run r18, failed as rows under which nothing fails.
The DRC decks for the wells, the front end and five of the six extra-rule
parts had finished and found nothing but the 260 NW.b1 markers that lie inside the
SRAM layouts, which sign-off does not count (record "r18: where the wells,
via and short faults came from", section 1), so run r18's four NW.b1 strips
at the macro pin edges are gone. The back-end deck was stopped while it
checked M2.b, and the first extra-rule part with it, so run r22 has no
Metal2 spacing figure. The classes that missed are listed below.

.. code-block:: text

   slack       func setup -0.480 ns at slow (27 endpoints), worst
               u_lattice_banks/lattice_b0_lo/macro/A_DOUT[30] to
               u_lattice_banks/capture[0].word[30]; hold -0.043 ns at slow
               (17 endpoints) and -0.015 ns at typical (5), worst
               u_ingress/port_offered to u_ingress/skid_eol (scan input)
   electrical  122 pins over the slew limit at slow (worst 3.918 ns against
               2.507 on the reset fanout into u_threshold_matrix), 33 over the
               capacitance limit (worst fanout5627 at 495.5 fF against 300)
   clocks      2 clock pins over 150 ps at typical, worst
               u_lattice_banks/ring_owns at 234 ps
   rebuilt     the committed views are run r18's

Sign-off's IR drop was 0.08% on VDD and 0.11% on VSS, with 22.5 mW on the
workload.

4. Cause and next step
======================

The fitted capacitances took the routed setup miss from -2.144 ns (run r19)
to -0.480 ns. What is left are paths whose wires still come out longer or
more loaded than global route's estimate (the lattice macros' read data, a
reset fanout of ``sg13g2_buf_1`` repeaters with slews of 1.4 to 1.8 ns),
a lone register 450 um from its leaf, and scan links that the routed
clock made short. Repair with extracted parasitics on the routed database
serves all of them, so run r25 adds that stage (flow/eco.tcl).
