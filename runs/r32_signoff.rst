.. ----------------------------------------------------------------------------
.. r32_signoff.rst : one clean-checkout make signoff, then the release run
.. ----------------------------------------------------------------------------

===============================================
r32: one clean-checkout make signoff, release
===============================================

1. Run
======

Run r32 is one ``make signoff SIGNOFF_ARGS=--record`` invocation at 8
threads (``NUM_CORES=8``, the default) from a fresh clone of commit
0e4af11, with ``build/`` linked to an empty folder, followed by ``make
update-views`` and ``signoff run signoff/htp.toml --release --out
build/signoff/release`` in the same clone, the three commands of the
README's recording and release section, in that order. Nothing was run by
hand between them.

The flow is that of run r30 (commit 37b4287 and later): synthesis to
detailed route, both ECO rounds, the metal-only patch step, fill, GDS and
views. Run r30 had run the steps after the second ECO round one by one on
run r28's database (record r30), so this is the first single invocation of
the whole flow with its patch step.

2. Times
========

The machine had 15 cores. The whole invocation took 122 minutes (wall
clock, ``time``), much less than the four and a half hours of runs r22 to
r30, at the same thread count and with the same router counts, so the
machine of this run was faster than theirs. The times below are the end
times of each stage's database, read from the files.

========================================  ==========
Stage                                     Minutes
========================================  ==========
synthesis to clock tree                   4
global route and its repair               10
detailed route                            20
first ECO round                           26
second ECO round                          22
patch step                                5
fill, GDS and views                       4
``signoff run --record``                  28
own checks                                3
========================================  ==========

3. Databases
============

Every database from the clock tree on matches the one of runs r22, r28 or
r30 byte for byte (MD5, first eight digits), except global route's.

==================  ============  =====================================
Database            Checksum      Same as
==================  ============  =====================================
``4_1_cts.odb``     ab666c90      run r22
``5_1_grt.odb``     fbfaf094      differs from run r22's 83dcfaf6
``5_2_route.odb``   222a902d      run r22
``5_2_eco_1.odb``   29b6017c      run r28, first ECO round
``5_2_eco.odb``     9a14e71c      run r28, second ECO round
``5_2_eco_patch``   ee28db28      run r30, patch step
``6_final.odb``     07d88b47      run r30, final database
``6_final.v``       2b5d9655      run r30, final netlist
==================  ============  =====================================

The file ``5_1_grt.odb`` differs from run r22's, while the detailed route
that reads it is identical to run r22's. The difference was not traced.
The router gave run r22's counts pass for pass (17,902, 4,807, 4,563, 80,
0, then 701, 70, 27, 0 and 131, 39, 22, 0 after the diode rounds), and the
first ECO round run r28's (18,751, 5,296, 4,726, 121, 1, 0, then 2,461,
333, 259, 0 and 137, 14, 15, 0 after the diode rounds). The views that the
run wrote equal the committed ones, so the rebuilt check passed and ``make
update-views`` left ``views/`` unchanged. ``runs/signoff.csv``, written by
the recording run, is unchanged too.

4. Sign-off
===========

The recording run ended as follows.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 83 s
   PASS  slack        39 of 39 items passed, 85 s
   PASS  clocks       16 of 16 items passed, 142 s
   PASS  gatesim      24 of 24 items passed, 145 s
   PASS  routing      6 of 6 items passed, 399 s
   PASS  ir           2 of 2 items passed, 446 s
   PASS  lvs          11 of 11 items passed, 571 s
   PASS  drc          3 of 3 items passed, 1442 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 231 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS htp: 31 passed; not applicable: frozen, levels, record

Its DRC ran the kit's main deck and its extra rules (``back`` and
``extra`` reports in the run's ``drc`` folder), with no marker. Its
figures are run r30's to the last digit:

================================  ============================================
Figure                            r32
================================  ============================================
Setup, func, slow/typ/fast (ns)   +0.029 / +2.606 / +3.706
Setup, shift, slow/typ/fast (ns)  +24.525 / +26.709 / +27.898
Recovery, shift, slow (ns)        +21.044
Hold, func, slow/typ/fast (ns)    +0.201 / +0.157 / +0.111
Hold, shift, slow/typ/fast (ns)   +0.201 / +0.157 / +0.111
Clock slew, typical               132.27 ps, limit 150, 0 of 6,219 over
Routing, antenna                  0 violations, 0 nets over
LVS                               0 shorts, 0 opens
IR drop, VDD / VSS                0.993 mV (0.083%) / 1.38 mV (0.115%)
Power, workload, typical          22.66 mW
Cell area                         878,603 um2
Wire length                       3,396,553 um
Synthesized cells                 50,045; 46,774 without buffers and ties
Workload                          2,061 cycles a line, 0 stalls
Latency                           14 cycles
================================  ============================================

The worst setup path at slow in functional mode runs from
``u_ingress/port_data[8]`` to ``u_curve_green/knot_low[1]``, and the worst
hold path at fast from ``u_tetra_interp/base[0]`` to
``u_tetra_interp/product[72]``, as in runs r28 and r30. Record r30 lists
the shift mode's slacks of the same database by its worst recovery path;
the table above gives each kind.

5. Own checks
=============

Scan shift (8 chains, 6,219 flops), reset-x, final-withdrawn (netlist and
GDS), final-floorplan and clock-skew passed. ``clock-budget`` failed with
the figures of runs r28 and r30: ``clk`` at 0.963, 0.610 and 0.406 ns
against budgets of 0.300, 0.200 and 0.135 ns at slow, typical and fast,
``ring_clk`` within them at 0.271, 0.179 and 0.125 ns. So ``make signoff``
exits with status 2, as it does while that row of ``signoff/pending``
stands: the sign-off run, the views and every other own check passed, and
the skew budget of the HTP specification (section 8.2) is not met.

6. Release
==========

The release run, ``signoff run signoff/htp.toml --release --out
build/signoff/release``, ran on this run's build in the same clone, after
``make update-views`` had left ``views/`` unchanged, and ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 651 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       8 of 8 items passed, 238 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS htp: 32 passed; not applicable: frozen, levels

The clone's files were those of commit 0e4af11 throughout, so that commit
is the release commit.

7. Not checked
==============

Why global route's database differs from run r22's was not traced. The
patch step has still been run on one database only (the same in runs r30
and r32). Sign-off's ``lef`` check was tried again with signoff 1.6d on
this run's build (``--only lef``) and is still refused for a block, so its
row of ``signoff/pending`` stays.
