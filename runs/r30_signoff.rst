.. ----------------------------------------------------------------------------
.. r30_signoff.rst : closing run, metal-only patch and sign-off
.. ----------------------------------------------------------------------------

==========================================
r30: metal-only patch, then sign-off
==========================================

1. Run
======

Run r30 took run r28's second-round ECO database (``5_2_eco.odb``) and that
round's extraction (``eco_2_after.spef``) through the patch step of commit
37b4287 (``make -f flow/Makefile eco-patch``) at 8 threads, then ran the
steps of ``make signoff`` that follow it one by one: the flow's finish and
GDS, ``make views``, ``signoff run signoff/htp.toml --record`` at commit
de22833 (the views of this run committed) and ``make own-checks``. The
release run followed at commit db31c92 (section 5).

Run r29, a clean-checkout ``make signoff`` of commit 39dfe92, whose flow up
to the second ECO round is that of commits 37b4287 and later, is the
check that run r28's database is what a clean checkout builds (section 6).

2. Patch
========

The patch read two pins over the slew limit at the slow corner on run
r28's second-round extraction, the lattice address driver and the input of
its repeater 415 um away across the lattice macros. A ``sg13g2_buf_8`` was
placed beside the driver for the whole net, and the repeater's input was
left, since its driver was now buffered. Two nets were routed again.

.. code-block:: text

   PATCH: 2 pins over their slew or capacitance limit
   PATCH: sg13g2_buf_8 for output u_lattice_banks/_643_/Y at (255.1, 527.3)
   PATCH: u_lattice_banks/wire1494/A left, its driver is buffered
   PATCH: 2 nets routed again
   PATCH: router violations 0, antenna nets 0
   PATCH after setup -0.165 ns  hold 0.085 ns

The router met 20 violations in its first pass and none in its second. The
step took 13 minutes, of which 5 were detailed routing, against about an
hour for an ECO round that routes the whole block again. Its own reading
after routing is the flow's, 0.19 ns below sign-off's at the worst
endpoint (record of the ECO stage's reading, run r28), and found no pin
over its slew or capacitance limit.

Two trials on the same database settled how the step reads its parasitics.
With no extraction in the session, the trial gave the same 20 and 0
violations as the run. With an extraction ahead of the same edit, the
router stopped in its first pass on wires that it refused as non-orthogonal
(DRT-1010, on ``dot_sol``, ``net224`` and others), so the extraction in
the session had changed the wires that it read. The step therefore reads
the second round's SPEF, which that round wrote from the same database.

3. Sign-off
===========

The recording run ended in SIGNOFF FAIL with 30 checks passed. Its only
miss was the fault ``clock_pin_open``, which sign-off judged unusable,
because ``make clock-skew`` failed in the project's copy without the
fault. The clone that the run was started from had no kit view in
``build/kit``, which ``make signoff`` builds before the flow, and the
clock-skew script needs the SRAM Liberty files from it. Commit db31c92
makes ``clock-skew`` build the kit view first. In the same clone, ``make
clock-skew`` then built it and passed. The electrical check that was
pending for run r28 passed at every corner in both modes, and its row was
removed before this run (commit de22833).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 298 s
   PASS  slack        39 of 39 items passed, 302 s
   PASS  clocks       16 of 16 items passed, 535 s
   PASS  drc          3 of 3 items passed, 4189 s
   ERROR faults       7 of 8 items passed, 410 s
         error clock_pin_open: the command fails without the fault: make[1]: *** [flow/Makefile:197: clock-skew] Error 1
   SIGNOFF FAIL htp (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The figures of run r30 are those of run r28 except where the patch buffer
shows, as listed below. The slacks are equal to the picosecond. The worst
slew at slow in run r30 is the lattice macro pin ``lattice_b2_lo`` A_ADDR[2]
against that pin's own limit.

================================  ===========================  =======================
Figure                            r28                          r30
================================  ===========================  =======================
Setup, func, slow/typ/fast (ns)   +0.029 / +2.606 / +3.706     same
Setup, shift, slow/typ/fast (ns)  +21.044 / +24.686 / +26.745  same
Hold, func, slow/typ/fast (ns)    +0.201 / +0.157 / +0.111     same
Hold, shift, slow/typ/fast (ns)   +0.201 / +0.157 / +0.111     same
Worst slew at slow (ns)           2.921, over its 2.507        0.511, within its 0.595
Cell area (um2)                   878,580                      878,603
Placed cells                      56,911                       56,912
Wire length (um)                  3,396,536                    3,396,553
Power, workload, typical (mW)     22.661                       22.661
IR drop, VDD / VSS (mV)           0.99 / 1.38                  0.99 / 1.38
================================  ===========================  =======================

The worst setup path at slow in functional mode runs from
``u_ingress/port_data[8]`` to ``u_curve_green/knot_low[1]`` (+0.029 ns),
and the worst hold path at fast from ``u_tetra_interp/base[0]`` to
``u_tetra_interp/product[72]`` (+0.111 ns). Routing, antenna, DRC (both
decks), LVS, IR drop, power, clocks, gate-level simulation on the final
netlist (24/24), goals and rebuilt passed. The region densities are run
r28's, since the one new cell (22 um2) moves none of them by 0.1%.

4. Own checks
=============

Scan shift (8 chains), reset-x, final-withdrawn and final-floorplan passed.
clock-skew passed once the kit view was built. clock-budget failed with run
r28's figures, since the patch did not touch the clock tree: ``clk`` at
0.963, 0.610 and 0.406 ns against budgets of 0.300, 0.200 and 0.135 ns,
``ring_clk`` within them at 0.271, 0.179 and 0.125 ns. The row
``clock-budget`` of ``signoff/pending`` stands for it.

5. Release
==========

The release run, ``signoff run signoff/htp.toml --release``, ran on run
r30's build from a clean clone of commit db31c92, whose
``runs/signoff.csv`` holds this run's recorded figures and whose flow
builds the kit view before the clock-skew script. Its first start gave
``-D work`` alone, and every fault then failed to link the build
(``FAIL link_build``), because the faults' commands take the build from
``WORK_HOME``. It was started again with ``WORK_HOME`` set to the same
folder, as the README now gives it, and ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1731 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          6 of 6 items passed, 2430 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 493 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS htp: 32 passed; not applicable: frozen, levels

Every check passed. The faults check shows each own check failing on its
planted fault, ``clock_pin_open`` included, now that its command builds the
kit view. The record check compared the run's figures with those that the
recording run wrote.

6. Clean checkout
=================

Run r29 is a clean-checkout ``make signoff`` of commit 39dfe92 at 8
threads. It was stopped in the flow's finish, after its second ECO round,
because from there on commit 37b4287 adds the patch step. The patch step
of commit 4750652 (``make -f flow/Makefile eco-patch``, the step of
37b4287) and the flow's finish were then run in run r29's folder. Every
database matches the one of runs r22, r28 or r30 byte for byte, as listed
below.

==================  ============  =====================================
Database            Checksum      Same as
==================  ============  =====================================
``4_1_cts.odb``     ab666c90      run r22
``5_1_grt.odb``     83dcfaf6      run r22
``5_2_route.odb``   222a902d      run r22
``5_2_eco_1.odb``   29b6017c      run r28, first ECO round
``5_2_eco.odb``     9a14e71c      run r28, second ECO round
``5_2_eco_patch``   ee28db28      run r30, patch step
``6_final.odb``     07d88b47      run r30, final database
``6_final.v``       2b5d9655      run r30, final netlist
==================  ============  =====================================

Its router gave run r22's counts pass for pass (17,902, 4,807, 4,563, 80,
0, then 701, 70, 27, 0 and 131, 39, 22, 0 after the diode rounds), and its
first ECO round run r28's (18,751, 5,296, 4,726, 121, 1, 0), and its
second (18,829, 5,124, 4,627, 50, 4, 4, 0, then 872, 40, 17, 0). The patch
step read the same two pins and made the same edit as in run r30. So a
clean checkout of commit 4750652 builds run r30's final database, although
not in one ``make signoff`` invocation, and its GDS, views and sign-off
were not run again in run r29's folder.

7. Not checked
==============

The patch step has been run on one database. Its choice of buffer beside
the driver is not judged against the net's length, and an input over its
limit is buffered only when its driver is not. A ``make signoff`` of commit
db31c92 in one invocation from a clean checkout has not been run.
