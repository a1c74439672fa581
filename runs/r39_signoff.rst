.. ----------------------------------------------------------------------------
.. r39_signoff.rst : closing run of release 1.2
.. ----------------------------------------------------------------------------

====================================
r39: closing run of release 1.2
====================================

1. What was run
===============

Run r39 is one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads from a
fresh clone of commit 86d4516 with an empty build folder, followed in the
same folder by ``make update-views`` and ``signoff run signoff/htp.toml
--release --out build/signoff/release``. Commit 86d4516 differs from run
r38's commit only in the patch step's hold repair (record r38, section 4),
and the run rebuilt r38's databases byte for byte up to that step
(``4_1_cts`` 61db90ff, ``5_2_route`` 3c2e6d9b, ``5_2_eco_1`` a2939918,
``5_2_eco`` 104a0b04). It took 124 minutes on the 15-core machine.

2. Results
==========

The recording run ended in SIGNOFF FAIL on the rebuilt check alone (30
checks passed), because its views differ from release 1.1's, as expected
of a recording run. ``make signoff`` exited with status 2, because the
project's ``clock-budget`` check failed. Every other own check passed. The
release run on the same build, with the new views in place, gave the
verdict in section 4.

The patch step buffered 8 pins over their slew or capacitance limit, found
no clock driver over its fanout limit, read -0.430 ns of hold after its
edit, inserted 17 hold buffers (+0.051 ns), routed 49 nets to 0
violations and read +0.053 ns of hold on its own extraction. Sign-off's
figures are listed below (ns at slow / typical / fast).

===========================  ===============================
Figure                       Run r39
===========================  ===============================
Setup, func                  +0.042 / +2.485 / +3.625
Hold, func                   +0.149 / +0.092 / +0.053
Setup, shift                 +18.804 / +23.344 / +25.914
Hold, shift                  +0.149 / +0.092 / +0.053
``clk`` skew                 0.355 / 0.234 / 0.166
``ring_clk`` skew            0.193 / 0.118 / 0.076
``clk`` mean arrival         3.608 / 2.215 / 1.448
``ring_clk`` mean arrival    1.894 / 1.165 / 0.767
Clock slew, worst            76.0 ps
Router violations            0
Cell area                    879,721 um2
Power, workload (typical)    23.63 mW, clock 7.01 mW
IR drop                      0.057% VDD, 0.079% VSS
===========================  ===============================

The worst shift setup is ``rst_n``'s one-period maximum delay; the clock
groups alone read +24.603 / +26.677 / +27.817 ns. The skews are the
clock-skew script's, derates removed, over every register and SRAM clock
pin. ``clk`` stays over the budget of 0.300 / 0.200 / 0.135 ns at every
corner, against 0.654 / 0.488 / 0.377 ns in release 1.1 (run r35) and
0.963 / 0.610 / 0.406 ns in release 1.0 (run r32).

3. Clock tree and hold buffers
==============================

The tree's buffers and pads are listed below by step, from the run's
databases.

====================  ======  ==========  ===========================
Database              Cells   Area (um2)  Of which pads
====================  ======  ==========  ===========================
After the tree step   2,801   44,613      455
After global route    2,946   45,928      455 + 145
Final                 3,292   49,067      455 + 145 + 346 (ECO)
====================  ======  ==========  ===========================

Run r32's tree step had 1,814 cells of 38,859 um2. Hold buffers (tree
step / global route / ECO round 1 / ECO round 2 / patch) were 114 / 36 /
681 / 277 / 17, against 617 / 96 / 429 / 11 in run r32.

4. Flow against sign-off
========================

``scripts/slack_compare.tcl`` read the final database both ways, the
flow's with its merged constraints and its own extraction scaled as the
ECO stage scales it, and sign-off's with the functional constraints and
sign-off's SPEF of each corner (ns).

======  =====  ===========  ===============  ==========  ==========  ==============
Corner  Check  Flow, worst  Sign-off, worst  Flow, mean  Sign-off,   Endpoints
                                                         mean        (flow / s-o)
======  =====  ===========  ===============  ==========  ==========  ==============
slow    setup  -0.435       +0.042           5.859       6.394       25,501 / 19,186
typ     setup  +2.464       +2.558           7.342       7.932       25,501 / 19,186
fast    setup  +3.616       +3.683           8.169       8.788       25,501 / 19,186
slow    hold   +0.149       +0.149           1.874       1.826       25,474 / 19,159
typ     hold   +0.092       +0.092           1.093       1.060       25,474 / 19,159
fast    hold   +0.053       +0.053           0.660       0.631       25,474 / 19,159
======  =====  ===========  ===============  ==========  ==========  ==============

Both read the same cell Liberty. Hold agrees at the worst endpoint at every
corner. The flow's worst setup at slow is ``scan_en`` to the test enable
of ``u_config_regs/select_gate``, which the flow's merged constraints leave
free and sign-off's modes hold constant. The means cover different
endpoint sets and are not compared.

5. Layout
=========

The kit's decks, as sign-off ran them, wrote no marker between the macros
or on them (``scripts/drc_markers.py``: 0, 0 and 0). The placement is the
same database as run r34's (``3_place`` 1cbd1b2f in runs r37 to r39), so
its region densities are run r34's (3.9 to 62.6%). The final database's
region densities were not read in this run.

.. image:: r39_final.png
   :width: 480

6. Not done
===========

The skew budget of ``clk`` is not met, and its row stays in
``signoff/pending``. The first ECO round's overshoot, chosen on run r37's
readings, did not rank the same once routed (record r38). The ECO stage
still routes the whole block again in each round, and routing only the
changed nets was not tried again with this tree.
