.. ----------------------------------------------------------------------------
.. r34_signoff.rst : closing run of release 1.1
.. ----------------------------------------------------------------------------

===============================================
r34: clean-checkout make signoff of release 1.1
===============================================

1. What was run
===============

Run r34 is one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads from a
fresh clone of commit 9eff9c0, with ``build/`` linked to an empty folder,
followed by ``make update-views`` and ``signoff run signoff/htp.toml
--release --out build/signoff/release`` on the same build. Nothing was
run by hand between the steps. An ECO round that routes only its changed
nets ran beside the first round, from a scratch copy of the stage at 4
threads, on a copy of the run's routed database (section 6).

The stages took the times below (minutes, wall clock on a 15-core machine,
the ECO trial beside the first round).

==========================================  =======
Step                                        Minutes
==========================================  =======
Synthesis to the clock tree                 6
Global route with repair                    11
Detailed route with one diode round         21
ECO round 1 (trial beside it)               66
ECO round 2                                 47
Patch step, fill, GDS and views             8
Sign-off, recording run                     27
Own checks                                  3
Whole ``make signoff`` (run r34)            189
==========================================  =======

2. Sign-off
===========

Run r34's recording run ended in ``SIGNOFF FAIL htp (not signed off): 29
passed; failed: electrical, rebuilt``. The rebuilt check compared the new
timing models with release 1.0's (the abstract was equal), which a
recording run that changes the views must fail. The electrical check found
one pin over its limit at the slow corner in both modes::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config_regs/fanout2650/X 300.1 fF (at most 300)

The patch step had read that net under the limit on the second round's
extraction with the platform's rules, and buffered two others. Commit
ae4d19b reads that extraction 3% heavier, and run r35 ran the patch step
again in the same folder on the same second-round database: it buffered
``u_config_regs/fanout2650`` (``sg13g2_buf_1``, 22 loads) as well, routed 6
nets (93, 2, 2, 0 violations) and read +0.067 ns of setup and +0.091 ns of
hold. The rest of ``make signoff SIGNOFF_ARGS=--record`` then rebuilt the
fill, GDS and views from it, and its recording run ended in ``SIGNOFF FAIL
htp (not signed off): 30 passed; failed: rebuilt``, every other check
passing, DRC with both the main deck and the extra rules. After ``make
update-views`` the release run on the same build ended in ``SIGNOFF PASS htp: 32
passed; not applicable: frozen, levels``, with faults 9 of 9 and record 18
of 18, DRC on the main deck only. The release commit is 34d8464.
``make signoff`` exited with status 2 in both runs, because the own
``clock-budget`` check fails; scan-shift, reset-x, final-withdrawn,
final-floorplan and clock-skew passed, and faults passed 9 of 9, two
abutting macros included.

Sign-off's figures of run r35 are listed below (ns).

================  ==================  ==================  ==================
Check             Slow                Typical             Fast
================  ==================  ==================  ==================
Setup, func       +0.091              +2.693              +3.751
Hold, func        +0.186              +0.137              +0.074
Setup, shift      +20.701             +24.534             +26.712
Recovery, shift   +17.875             +22.865             +25.707
Hold, shift       +0.186              +0.137              +0.074
clk mean arrival  3.204               1.960               1.271
================  ==================  ==================  ==================

The worst setup runs from ``u_tetra_interp/out_inks[31]`` to
``u_curve_black/knot_low[2]``, the worst hold at fast from ``scan_in[2]``.
Clock slew is 113.74 ps at most at typical (0 of 6,219 pins over 150),
against 132.27 ps in run r32. IR drop is 1.25 mV (0.104%) on VDD and
1.53 mV (0.128%) on VSS. Power is 22.80 mW at typical over the workload,
6.14 mW of it in the clock network (run r32: 22.66 and 5.95 mW). The cell
area is 874,026 um2 (run r32: 878,603), with 56,903 placed cells.

3. Flow
=======

Global route ended with no overflow after 15 extra iterations, and its
repair inserted 20 buffers for setup and 142 for hold (150 endpoints), as in
record r33's trial c. The router's passes are listed below.

.. code-block:: text

   detailed route     18,555  5,008  4,680  63  5  5  0, diodes 12: 475  49  26  0
   ECO round 1        22,888  8,562  8,135  963  220  124  58  30  30  0,
                      diodes 53: 1,584  221  145  23  11  3  3  0, diodes 1: 146  4  4  2  2  0
   ECO round 2        23,012  8,218  7,661  808  134  74  13  10  10  0,
                      diodes 43: 1,654  195  120  25  12  12  0
   patch              57  0 (run r34, 2 nets buffered); 93  2  2  0 (run r35, 3 nets)

The ECO stage's own readings (worst over slow and fast, flow constraints,
its own extraction) are listed below.

.. code-block:: text

   round 1  before    setup -0.775 ns (110)  hold -0.065 ns (11)  electrical 171 pins
            repaired  setup +0.330 ns (0)    hold +0.100 ns (0)   electrical 0 pins, 1,409 nets changed
            after     setup -0.043 ns (3)    hold +0.042 ns (0)   electrical 16 pins
   round 2  repaired  setup +0.307 ns (0)    hold +0.100 ns (0)   electrical 0 pins, 171 nets changed
            after     setup +0.035 ns (0)    hold +0.091 ns (0)   electrical 8 pins

The 8 pins after the second round are fanout counts that include antenna
diodes and two nets that the patch step buffered. The hold buffers of each
step against run r32's (the same stages of commit 94ecc59 rebuilt on this
machine for global route, release 1.0's records for the ECO rounds):

==================  ===============  ===============
Step                Run r32          Run r34
==================  ===============  ===============
Global route        96               142
ECO round 1         429              354
ECO round 2         11               21
==================  ===============  ===============

The designed tree did not reduce the hold repair. Its insertion delay is
longer (mean 3.204 ns at slow against 2.761), so the 5% derates cost more
on paths between branches, and the skew that routing adds (section 4) is
about as large as the stock tree's at the fast corner, where hold is
judged.

The densities from the floorplan check are listed below, placed on run
r34's global placement and final on run r34's final database. Run r32 had the east region at 62.1% placed and
72.8% final, and the south-west band at 60.5% and 71.7%.

=================  ======  ======
Region             Placed  Final
=================  ======  ======
East region        62.6%   72.8%
South-west band    60.8%   71.9%
Pin channel 1      18.4%   26.3%
Pin channel 2      16.4%   22.8%
Lattice block      15.6%   21.9%
Elsewhere          3.9%    3.5%
=================  ======  ======

4. Clock tree
=============

The skew script on the final database (derates removed) gave the figures
below, in ns.

==========  ======  =======  =======  ======  ============================
Clock       Corner  Min      Max      Skew    Budget
==========  ======  =======  =======  ======  ============================
clk         slow    2.912    3.566    0.654   0.300, over
clk         typ     1.847    2.335    0.488   0.200, over
clk         fast    1.231    1.608    0.377   0.135, over
ring_clk    slow    1.036    1.147    0.111   0.300, met
ring_clk    typ     0.660    0.732    0.072   0.200, met
ring_clk    fast    0.446    0.497    0.051   0.135, met
==========  ======  =======  =======  ======  ============================

The nine SRAM clock pins lie within 0.013 ns of each other at slow (3.066
to 3.079 ns). The latest register is ``u_lattice_banks/capture[0].word[8]``
in pin channel 1, on the branch of a gate split across a lattice row,
and the earliest ``u_lane0/out_sum[33]`` at slow and
``u_threshold_matrix/slot_offsets1[18]`` at typical and fast. At global
route the same tree spread over 0.451 / 0.312 / 0.258 ns (record r33).
The first ECO round gave six ``u_tetra_interp/product`` registers more than
300 um from their leaf a clock buffer of their own, which adds a stage to
their clock. Release 1.0's stock tree spread over 0.963 / 0.610 / 0.406 ns.

The clock network holds 2,261 buffers and pads of 41,352 um2 in the final
database (2,255 of 41,265 um2 after the tree step): 1,314 cells of the
tree builder below the gates, 528 designed cells and 419 pads. Run r32's
tree step had 1,814 cells of 38,859 um2. The timing models' clock tree
paths are 2.974 to 3.757 ns on ``clk`` at slow (release 1.0: 1.960 to
3.028) and 1.015 to 1.149 ns on ``ring_clk``.

5. Cell views
=============

Every stage now reads the platform's cell Liberty, so the flow and sign-off
time the same cells. The difference that remains lies in the constraints
(the flow's merged ``5_1_grt.sdc``, which keeps the scan paths and so has
25,501 endpoints, against sign-off's functional mode with 19,186), in the
extraction rules (the platform's ``rcx_patterns.rules`` in the flow, the
kit's ``IHP_rcx_patterns.rules`` with its via resistances in sign-off) and
in the 1024x64 SRAM's Liberty copy. scripts/slack_compare.tcl read run
r35's final database both ways, the flow's with its own extraction scaled
as the ECO stage scales it, sign-off's with sign-off's own SPEF of each
corner (ns).

======  =====  ===========  ===============  ==========
Corner  Check  Flow, worst  Sign-off, worst  Difference
======  =====  ===========  ===============  ==========
slow    setup  +0.067       +0.091           -0.024
typ     setup  +2.582       +2.708           -0.126
fast    setup  +3.719       +3.763           -0.044
slow    hold   +0.186       +0.186           0.000
typ     hold   +0.137       +0.137           0.000
fast    hold   +0.091       +0.064           +0.027
======  =====  ===========  ===============  ==========

The means over each view's endpoints are 5.299 / 7.041 / 8.016 ns of setup
and 2.392 / 1.370 / 0.808 ns of hold in the flow's view, and 5.969 / 7.694
/ 8.659 and 2.236 / 1.293 / 0.762 ns in sign-off's, but they cover
different endpoint sets and are not compared. At the worst endpoints the
flow now reads within 0.024 ns of sign-off at the slow corner, against
0.193 ns in run r28, and reads hold at the fast corner 0.027 ns kinder than
sign-off, which the ECO stage's hold margin of 0.1 ns covers. The ECO
stage's measured spread in this run was +0.330 ns as repaired to -0.043 ns
once routed in round 1 (0.373 ns) and +0.307 to +0.035 ns in round 2
(0.272 ns) for setup, and +0.100 to +0.042 and +0.091 ns for hold, so the
margins of 0.3 and 0.1 ns of the HTP specification (section 9.1) stay as
they are; with a setup spread of 0.37 ns the first round cannot close
alone.

6. ECO stage routing only the changed nets
==========================================

The scratch copy of the ECO stage reads the first round's extraction from
the run's own SPEF (written by a session of its own) and routes only the
nets that the round changed, keeping every other wire, as run r31 did. Its
repair reached exactly the round's figures (1,409 nets changed), so the
SPEF read in equals the stage's extraction. The router met 12,826, 2,174,
1,954, 42, 2, 2 and 0 violations, then 1,818, 125, 110, 8, 6 and 0 after 43
diodes, and the round took 43 minutes at 4 threads. Both rounds' readings
after routing are listed below.

.. code-block:: text

   whole block    after  setup -0.043 ns (3)  hold +0.042 ns (0)  electrical 16 pins
   changed nets   after  setup -0.208 ns (9)  hold +0.091 ns (0)  electrical 13 pins

Routing only the changed nets again ended further from setup closure, as
in run r31, and would need a second round at least as large as the whole
block's. The flow keeps the whole-block route. The trial's second round was
not run.

7. Markers of the kit's decks
=============================

scripts/drc_markers.py read the nine reports that sign-off's drc check of
run r34 wrote (main deck, wells, front and back end, and the six parts of
the extra rules) with the final GDS::

   build/flow/results/ihp-sg13g2/htp/base/6_final.gds: top cell htp, 9 SRAMs, 12 gaps between facing edges
   9 reports in build/signoff/htp/drc
   rule                         between    on macro   elsewhere
   total                              0           0           0
   PASS no marker between macros, 0 on macros carried by the SRAMs' own layouts

No report holds an item, so there are no M2.b markers between macros and
no NW.b1 markers inside them, against 1,297 and 260 in release 1.0. The
script fails on the abutting test pair of record r33 (648 M2.b markers
between the macros). Each SRAM alone gives no NW.b1 marker, so release
1.0's 260 did not come from the SRAM layouts alone, and with the rows set
apart they are gone with the M2.b markers. Their source in release 1.0 was
not traced further.

8. Not done
===========

The clock-budget check fails (section 4), and no clean-checkout ``make
signoff`` of release 1.1 exits with status 0: run r34 needed the patch step
of run r35, and a make signoff always fails the rebuilt check when it
changes the views. Run r35's database was not rebuilt from a clean
checkout of the release commit, and two such runs were not compared byte
for byte. The ECO trial ran one round only. The arcs of the integration
notes (section 6.2) were not read again from release 1.1's models. The
hold buffers of global route for run r32 come from a rebuild of commit
94ecc59 on this machine, whose tree-step database equals run r32's.
