.. ----------------------------------------------------------------------------
.. r45_signoff.rst : clock balance in the patch step, and release 1.3
.. ----------------------------------------------------------------------------

=============================================================
r45: clock balance on the kept routes, and release 1.3 closed
=============================================================

1. What was run
===============

Run r45 is one ``make signoff SIGNOFF_ARGS=--record`` at 12 threads from a
fresh clone of commit 09c31ba with an empty build folder. Commit 09c31ba
differs from run r44's commit 8844b06 in the patch step only, which now
balances ``clk`` before its repair (section 2). The run took 259
minutes on the 15-core machine: 14 to the tree (synthesis and placement included), 17 global route, 33 detailed route, 39 and 40 for the ECO rounds, 36 for the three patch rounds, 6 finish and views, 69 sign-off (60 of them DRC), 5 own checks.

Trial t45 ran the new patch step at 12 threads on a copy of run r44's
build, whose stages up to the ECO rounds are run r43's, then finished the
copy at 3 threads and read it with the clock-skew script, a partial
sign-off (timing, clocks, electrical and power) and
``scripts/slack_table.sh``. Run r45's patch rounds printed the trial's
lines, and its final DEF and timing models equal the trial's byte for
byte, so the trial's readings in sections 2 and 4 are run r45's as well.

2. Clock balance in the patch step
==================================

Each ECO round pads the tree on its own extraction and then routes every
net again, clock nets included, so the final tree's spread was the
reroute's: run r44's second ECO round left ``clk`` at 0.397 ns as padded
(derated, slow), and the patch step read 0.658 ns on its extraction. The
patch step routes only the nets that it changes, so its rounds now balance
``clk`` there before their repair (HTP specification, section 9.2). The
tree as the timer reads it goes to ``flow/clock_balance.py``, which takes
pads out of late subtrees' chains (those nearest the load, each counted at
its measured delay) and adds pads in front of early subtrees (0.103 ns at
slow, 0.045 ns at fast each), top down towards one target. The target is
the quantile of the arrivals that leaves the narrowest predicted spread,
then the fewest pads. The window is 0.24 ns at slow and 0.11 ns at fast,
derated (``PATCH_CLOCK_WINDOW``).

Before the change, the script was tried on run r44's final tree as
sign-off's SPEF gives it (derates removed). With a chain changed only when
its error fell by half a window it left 0.330 ns at slow for 125 pads, and
with a tenth of a window (the value used) 0.212 ns for 60 pads added and 24
taken out, and a mean arrival 0.08 ns earlier.

The rounds of trial t45 (the flow's readings at slow / fast, derated, ns):

=====  ===============  ===============  ===================  ==========  ===========  =====
Round  Spread read      Predicted        Pads added / taken   Nets        Spread once  Setup
                                         out                  routed      routed       once
                                                                                       routed
=====  ===============  ===============  ===================  ==========  ===========  =====
1      0.658 / 0.285    0.218 / 0.098    55 / 24              176         0.424 /      -0.263
                                                                          0.158
2      0.426 / 0.156    0.204 / 0.099    44 / 39              131         0.230 /      +0.061
                                                                          0.106
3      0.240 / 0.105    no edit          0 / 0                6           0.255 /      +0.269
                                                                          0.100
=====  ===============  ===============  ===================  ==========  ===========  =====

Each round also repaired setup (round 1: 4 electrical buffers, 2 buffers
and 15 cells sized up; round 2: 2 buffers and 2 sized up; round 3: 3 sized
up) and hold (3, 4 and 0 hold buffers), and every round routed to 0
violations with no antenna net. The mean ``clk`` arrival read fell from
3.731 to 3.624 ns at slow.

The first round missed its prediction by 0.2 ns. The router rerouted the
output net of ``htp_clk_open_l2_12527401`` (a ``sg13g2_buf_16`` above 1,840
of the 5,746 sinks), which no edit had touched, from 1,724 to 1,291 um, so
those sinks arrived up to 0.18 ns earlier than predicted. New pads placed
at the far end of their driver's net also take more than 0.103 ns (design
review, findings R83 and R84). The second round corrected it, taking 7 of
the first round's pads out again. The third read the tree within its
window on its extraction read 3% heavier and made no edit, and its own
route left 0.255 ns.

On the trial's final database the clock-skew script (derates removed, every
register and SRAM clock pin) read:

=========  ==================  ==================  ==================
Clock      Slow (ns)           Typical (ns)        Fast (ns)
=========  ==================  ==================  ==================
``clk``    0.207 (budget 0.3)  0.114 (budget 0.2)  0.102 (budget 0.135)
ring_clk   0.151               0.081               0.048
=========  ==================  ==================  ==================

3. Run r45
==========

Run r45's stages up to the ECO rounds equal run r43's: the tree database
is byte for byte the same, and the route stage printed the same counts
(detailed route to 0 violations). Its ECO rounds printed run r43's lines
(280 and 305 clock pads), and its patch rounds printed trial t45's. The run
took longer than run r43's 194 minutes because the trial's finish, partial
sign-off, slack table and views, a read-only review and a CI check ran
beside it on the remaining cores.

The recording run ended in SIGNOFF FAIL on the rebuilt check alone (30
checks passed), because its views differ from the committed ones, as a
recording run's must, and ``make signoff`` exited with status 2 for that
reason. Every own check passed, ``clock-budget`` included: the eight chains
flush under ``scan-shift``, reset-x, the withdrawn-macro check on netlist
and GDS, the floorplan check on the final database (utilization 56.3%,
macro places, every two macros 7.56 um apart, pins, chains) and the clock
skew at every corner. The kit's decks as sign-off ran them wrote no marker
between the macros or on them (``scripts/drc_markers.py``: 0, 0 and 0).

Sign-off's figures and the clock-skew script's (derates removed, every
register and SRAM clock pin), ns at slow / typical / fast:

============================  ===========================  ===========================  ===========================
Figure                        Release 1.2 (run r39)        Run r44                      Run r45
============================  ===========================  ===========================  ===========================
Setup, func                   +0.042 / +2.485 / +3.625     +0.247 / +2.609 / +3.683     +0.270 / +2.659 / +3.724
Hold, func                    +0.149 / +0.092 / +0.053     +0.203 / +0.113 / +0.033     +0.209 / +0.118 / +0.053
Setup, shift                  +18.804 / +23.344 / +25.914  +18.824 / +23.350 / +25.926  +18.899 / +23.409 / +25.972
Hold, shift                   +0.149 / +0.092 / +0.053     +0.203 / +0.113 / +0.033     +0.209 / +0.118 / +0.053
``clk`` skew                  0.355 / 0.234 / 0.166        0.567 / 0.431 / 0.330        0.207 / 0.114 / 0.102
``ring_clk`` skew             0.193 / 0.118 / 0.076        0.151 / 0.081 / 0.048        0.151 / 0.081 / 0.048
``clk`` mean arrival          3.608 / 2.215 / 1.448        3.521 / 2.177 / 1.425        3.452 / 2.125 / 1.384
``ring_clk`` mean arrival     1.894 / 1.165 / 0.767        1.957 / 1.196 / 0.775        1.957 / 1.196 / 0.775
``clk`` arrival range, slow   not read                     3.152 to 3.719               3.233 to 3.440
Clock slew, worst             76.0 ps                      107.5 ps                     107.5 ps
Power, workload (typical)     23.63 mW, clock 7.01 mW      21.89 mW, clock 5.32 mW      21.91 mW, clock 5.33 mW
Cell area                     879,721 um2                  850,046 um2                  850,460 um2
IR drop, VDD and VSS          0.057% and 0.079%            0.076% and 0.091%            0.076% and 0.089%
============================  ===========================  ===========================  ===========================

The tree's cells by step, from ``scripts/clock_cells.tcl`` on the run's
databases (buffers, inverters and pads below both clock ports; the 96 clock
gates apart). The first three rows are run r43's, which run r45 repeats:

====================  ======  ==========  =====  ================
Database              Cells   Area (um2)  Pads   Diodes on clocks
====================  ======  ==========  =====  ================
After the tree step   1,766   24,522      402    0
After global route    1,941   26,109      577    6
After ECO round 1     2,221   28,649      857    8
After ECO round 2     2,526   31,416      1,162  13
Final                 2,562   31,743      1,198  13
====================  ======  ==========  =====  ================

Hold buffers by step (tree step / global route / ECO round 1 / ECO round 2
/ patch) were 152 / 13 / 126 / 42 / 7, 340 in all, against 335 in run r44
and 1,125 in release 1.2. The floorplan check's region densities in the
final database: lattice block 21.3%, pin channel 1 25.1%, pin channel 2
22.6%, south-west band 69.8%, east region 70.6%, elsewhere 4.3%. The
placement is run r43's, whose densities at placement were not read
again.

.. image:: r45_final.png
   :width: 480

The picture shows run r45's final database, one rectangle for each placed
cell, coloured by unit (``flow/dump_cells.tcl`` and
``flow/layout_image.py``).

4. Flow against sign-off
========================

``scripts/slack_table.sh`` read the final database the flow's way (merged
constraints, own extraction scaled as the ECO stage scales it) and each
sign-off mode's way (sign-off's SPEF of each corner), joined on the
endpoints that both time:

======  =====  =====  ==========  ===========  ===============  ==========  ==========
Corner  Mode   Check  Endpoints   Flow, worst  Sign-off, worst  Flow, mean  Sign-off,
                                                                            mean
======  =====  =====  ==========  ===========  ===============  ==========  ==========
slow    func   setup  19,186      +0.269       +0.270           15.464      5.904
slow    func   hold   19,159      +0.209       +0.209           2.340       2.340
slow    shift  setup  18,755      +0.269       +18.899          15.689      31.382
slow    shift  hold   12,515      +0.209       +0.209           0.858       0.858
typ     func   setup  19,186      +2.659       +2.659           17.219      7.659
typ     func   hold   19,159      +0.118       +0.118           1.351       1.351
typ     shift  setup  18,755      +2.659       +23.409          17.450      33.430
typ     shift  hold   12,515      +0.118       +0.118           0.504       0.504
fast    func   setup  19,186      +3.724       +3.724           18.199      8.639
fast    func   hold   19,159      +0.053       +0.053           0.792       0.792
fast    shift  setup  18,755      +3.724       +25.972          18.434      34.577
fast    shift  hold   12,515      +0.053       +0.053           0.302       0.302
======  =====  =====  ==========  ===========  ===============  ==========  ==========

Every worst figure equals sign-off's within a picosecond, and hold agrees in
the mean too. The flow's setup means are higher because its merged
constraints bound the scan data pins by 40 ns (HTP specification, section
9.3), and the shift mode's setup is the shift period's.

5. Release run
==============

After ``make update-views``, release commit bb0f015 committed run r45's
timing models (the abstract is unchanged), its row of ``runs/signoff.csv``
and ``signoff/pending`` without the ``clock-budget`` row. ``make signoff
SIGNOFF_ARGS="--release --out build/signoff/release"`` then ran on the same
build at 12 threads: the stage stamps found every stage unchanged, the
views came out equal to the committed ones, and the release run ended in
SIGNOFF PASS with 32 checks passed (frozen and levels not applicable),
the rebuilt and record checks included, with DRC on the main deck only, as
sign-off runs it for a release of over 10,000 cells. Every own check
passed again, and ``make signoff`` exited with status 0, in 47 minutes.

6. Not done
===========

* Clock network power (5.33 mW, target 5.0), tree cells (2,562, target
  1,500) and the mean ``clk`` insertion at slow (3.452 ns, target 2.5)
  still miss the targets of this work. The balance took 63 pads out and
  put 99 in, so it does not shorten the tree: 1,198 of its 2,562 cells are
  pads, most of them the ECO rounds', and the mean arrival fell by 0.07 ns.
  Padding only in the patch step, where the routes that it does not change
  stay, and leaving the ECO rounds' tree alone was not tried.
* The prediction of a round is rough (section 2, design review findings
  R83 and R84), the last round and a round that only balances went
  unmeasured (R82), and the target scan could stop early and call a tree
  over its window within it (R85). Commit 05b5e63, after the release, counts
  balance edits among the patches that call for an extraction, balances in
  the first two rounds only and scans every target; on run r45's tree
  dumps it gives the same edits as the released step, so run r45 stands
  for it.
* Nothing checks the clock slew of the changed clock nets before their
  route (R86), and single registers can get pads that part scan neighbours
  on one leaf (R87). Sign-off's clock slew (107.5 ps at typical) and hold
  (+0.053 ns at fast) pass on run r45.
* The clock nets still have no routing rule of width or spacing beyond
  their Metal4 and Metal5 range (record r40), and the ECO rounds still
  route every net again.
* The scan_mode=1 paths are timed by sign-off only (HTP specification,
  section 9.3).
