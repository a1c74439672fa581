.. ----------------------------------------------------------------------------
.. r43_signoff.rst : first complete runs of the tree balanced by structure
.. ----------------------------------------------------------------------------

=====================================================================
r43: the tree balanced by structure through sign-off, and release 1.3
=====================================================================

1. What was run
===============

Run r43 is one ``make signoff SIGNOFF_ARGS=--record`` at 12 threads from a
fresh clone of commit 64b328d with an empty build folder. Commit 64b328d
differs from run r42's commit 45e6048 in the ECO rounds' setup repair only,
which leaves buffer removal out (``-skip_buffer_removal``): run r42 had
stopped at that repair's first move, a buffer removal, with GRT-0703
(record r40, section 3). The run took 194 minutes on the 15-core machine:
7 to the tree, 15 global route, 29 detailed route, 36 and 32 for the ECO
rounds, 9 patch, 2 finish and views, 55 sign-off (47 of them DRC), 6 own
checks. Its stages up to the routed database equal run r42's (1,766 tree
cells at the tree step, 0 overflow, detailed route 17,217 to 0 violations
in 7 passes, 14 diodes), as runs repeat at a fixed thread count.

Run r44 is the same build folder, with its checkout moved on to commit
8844b06, which changes the patch step only (section 4). The stage stamps
(``scripts/stage_stamp.py``) found every stage up to the ECO rounds
unchanged and remade the patch step and everything after it:
``make signoff SIGNOFF_ARGS=--record`` at 12 threads, then
``make update-views`` and ``signoff run signoff/htp.toml --release --out
build/signoff/release`` in the same folder (section 5).

2. Run r43, stage by stage
==========================

The flow's own readings of the ECO rounds (flow constraints, derated, at
slow, ns) were:

====================  =========  ========  ==========  =========  ==============  ==========  =============
Round                 Setup in   Hold in   Electrical  Clock      ``clk`` skew    Setup as    Hold buffers
                                           pins in     pads       routed, after   repaired
                                                                  pads
====================  =========  ========  ==========  =========  ==============  ==========  =============
ECO round 1           -1.662     -0.030    198         280        0.504, 0.299    +0.314      126
ECO round 2           -1.961     -0.083    54          305        0.705, 0.397    +0.304      42
====================  =========  ========  ==========  =========  ==============  ==========  =============

Both rounds' setup repair ran to the end without buffer removal, and both
routed to 0 violations with no antenna net. Each round routes every net
again. The second round read the first round's padded tree at 0.705 ns of
spread where the first round had left it at 0.299 ns on its estimates, and
its mean ``clk`` arrival (derated) at 3.297 ns where it had read 3.108 ns:
the pads were placed and judged on estimates and placement, and the reroute
of every clock net moved the arrivals again (design review, R66 and R68).

The patch step of commit 64b328d buffered 4 pins over their slew or
capacitance limit, inserted 2 hold buffers, routed 12 nets to 0 violations
and read -0.490 ns of setup at slow on its own extraction.

Sign-off ended in SIGNOFF FAIL, 29 checks passed, with two failures:

* ``slack``: setup in the functional mode at slow, -0.490 ns, 21 of 12,929
  endpoints, -3.258 ns in all; the worst path runs from
  ``u_tetra_interp/out_inks[23]`` through ``u_curve_yellow/fanout1917``
  (a ``sg13g2_buf_2`` whose 8 loads span 520 um, 574 fF, 1.475 ns of slew)
  to ``u_curve_yellow/knot_low[3]``, and its launch clock arrives 0.374 ns
  after its capture clock.
* ``rebuilt``: the new timing models differ from release 1.2's, as they
  must in a recording run that changes the views.

``make signoff`` exited with status 2. Of the own checks, ``clock-budget``
failed (below) and every other passed: the eight chains flush under
``scan-shift``, reset-x, the withdrawn-macro check on netlist and GDS, and
the floorplan check on the final database.

3. Run r43's figures against release 1.2
========================================

Sign-off's figures and the clock-skew script's (derates removed, every
register and SRAM clock pin), ns at slow / typical / fast:

============================  ===========================  ===========================
Figure                        Release 1.2 (run r39)        Run r43
============================  ===========================  ===========================
Setup, func                   +0.042 / +2.485 / +3.625     -0.490 / +2.610 / +3.684
Hold, func                    +0.149 / +0.092 / +0.053     +0.203 / +0.119 / +0.036
Setup, shift                  +18.804 / +23.344 / +25.914  +18.332 / +23.075 / +25.780
Hold, shift                   +0.149 / +0.092 / +0.053     +0.203 / +0.119 / +0.036
``clk`` skew                  0.355 / 0.234 / 0.166        0.554 / 0.423 / 0.325
``ring_clk`` skew             0.193 / 0.118 / 0.076        0.151 / 0.081 / 0.048
``clk`` mean arrival          3.608 / 2.215 / 1.448        3.520 / 2.177 / 1.425
``ring_clk`` mean arrival     1.894 / 1.165 / 0.767        1.957 / 1.196 / 0.775
``clk`` arrival range, slow   not read                     3.152 to 3.707
Clock slew, worst             76.0 ps                      107.5 ps
Power, workload (typical)     23.63 mW, clock 7.01 mW      21.88 mW, clock 5.31 mW
Cell area                     879,721 um2                  849,945 um2
IR drop                       0.057% VDD, 0.079% VSS       0.091% (worst rail)
============================  ===========================  ===========================

The tree's cells by step, from ``scripts/clock_cells.tcl`` on the run's
databases (buffers, inverters and pads below both clock ports; the 96 clock
gates apart; pads are the ``htp_clkpad*`` cells):

====================  ======  ==========  =====  ================
Database              Cells   Area (um2)  Pads   Diodes on clocks
====================  ======  ==========  =====  ================
After the tree step   1,766   24,522      402    0
After global route    1,941   26,109      577    6
After ECO round 1     2,221   28,649      857    8
Final                 2,526   31,416      1,162  13
====================  ======  ==========  =====  ================

Release 1.2's final tree had 3,292 cells of 49,067 um2, 946 of them pads.
The designed levels of the new tree are 1,364 cells; the pads, 1,162 of
2,526 in the final database, are what the structure did not balance, and
every ECO round's reroute of the clock nets asked for more. Hold buffers by
step (tree step / global route / ECO round 1 / ECO round 2 / patch) were
152 / 13 / 126 / 42 / 2, 335 in all, against 114 / 36 / 681 / 277 / 17
(1,125) in release 1.2.

The floorplan check's region densities in the final database: lattice
block 21.3%, pin channel 1 25.1%, pin channel 2 22.5%, south-west band
69.7%, east region 70.5%, elsewhere 4.3% (release 1.1, run r35: 3.5 to
72.8%).

``scripts/slack_table.sh`` read run r43's final database the flow's way
(merged constraints, own extraction scaled as the ECO stage scales it) and
each sign-off mode's way (sign-off's SPEF of each corner), and joined the
readings on their common endpoints. Its first reading read the constraints
before the parasitics and gave the ``scan_in[3]`` port path -0.017 ns of
hold at fast where sign-off had +0.036 ns, because the port budgets take
their reference register from the clock arrivals at the time the
constraints are read; read after the parasitics (commit ce5d16f), every
worst figure equals sign-off's:

======  =====  =====  ==========  ===========  ===============  ==========  ==========
Corner  Mode   Check  Endpoints   Flow, worst  Sign-off, worst  Flow, mean  Sign-off,
                                                                            mean
======  =====  =====  ==========  ===========  ===============  ==========  ==========
slow    func   setup  19,186      -0.490       -0.490           15.483      5.923
slow    func   hold   19,159      +0.203       +0.203           2.333       2.333
slow    shift  setup  18,755      -0.490       +18.332          15.714      31.373
slow    shift  hold   12,515      +0.203       +0.203           0.862       0.862
typ     func   setup  19,186      +2.610       +2.610           17.237      7.677
typ     func   hold   19,159      +0.119       +0.119           1.343       1.343
typ     shift  setup  18,755      +2.610       +23.075          17.471      33.424
typ     shift  hold   12,515      +0.119       +0.119           0.506       0.506
fast    func   setup  19,186      +3.684       +3.684           18.215      8.655
fast    func   hold   19,159      +0.036       +0.036           0.785       0.785
fast    shift  setup  18,755      +3.684       +25.780          18.452      34.573
fast    shift  hold   12,515      +0.036       +0.036           0.304       0.304
======  =====  =====  ==========  ===========  ===============  ==========  ==========

Hold agrees endpoint for endpoint in the mean as well. The flow's setup
means are higher because its merged constraints bound the scan data pins
by 40 ns (HTP specification, section 9.3), where the functional mode
times them at the pixel clock; the shift mode's setup is the shift
period's. The flow's worst setup is the functional mode's at every corner.

4. The patch step's setup repair
================================

The patch step of commit 64b328d repaired electrical limits and hold only.
Commit 8844b06 adds setup: a round reads the routed extraction (3% heavier,
as before), repairs setup to +0.1 ns (``PATCH_SETUP_SLACK_MARGIN``) without
buffer removal, repairs hold, lets new and resized cells move, routes only
the changed nets, and reads its result on a fresh extraction. A round that
changed anything is followed by another on its own result, up to three.

On a copy of run r43's build (trial t43, 3 threads, then 12):

* The first attempt held resized cells in place, and detailed placement
  then stopped on 8 overlaps (DPL-0033). Resized cells now move with the
  new ones.
* Round 1: 4 electrical buffers, 12 cells sized up, 2 buffers and 4 pin
  swaps for setup, 2 hold buffers, 47 nets routed again to 0 violations.
  It repaired to +0.110 ns on its estimates and read -0.287 ns once routed,
  on a path through ``u_curve_magenta/rebuffer5933``, whose net runs 757 um
  to ``u_curve_magenta/fanout1956`` (0.91 ns of wire delay), and it left
  ``u_tetra_interp/_6888_`` at 2.64 ns of slew against 2.51.
* Round 2: one electrical buffer, setup from -0.427 ns (judged) to +0.119
  ns, 8 nets routed again, read +0.039 ns once routed with no pin over a
  limit.
* Round 3 was started and stopped once run r44 began: it read -0.154 ns
  judged and repaired to +0.117 ns on 2 nets. Its routed reading was not
  taken on the copy; run r44 repeated all three rounds (section 5).

The judged reading (capacitance 3% heavier, section 9.2 of the HTP
specification) stands 0.14 to 0.19 ns below the fresh extraction on these
paths, whose nets run several hundred micrometres: the output curves'
logic lies spread over the south band and beside the interpolation, as the
picture in section 5 shows.

5. Run r44
==========

Run r44 remade the patch step and everything after it in run r43's build
folder at 12 threads, from a clean checkout of commit 8844b06 (95 minutes:
22 patch, 5 finish and views, 62 sign-off, of them 51 DRC, 6 own checks).
Its three patch rounds equal the trial's:

=====  ==========  ========================  ===========  ===========  =============
Round  Judged in   Cells                     Nets routed  Setup,       Pins over a
                                                          routed       limit after
=====  ==========  ========================  ===========  ===========  =============
1      -0.666      4 electrical, 2 setup,    47           -0.287       5
                   12 sized up, 2 hold
2      -0.427      1 electrical, 1 setup,    8            +0.039       0
                   2 sized up
3      -0.154      1 sized up                2            +0.246       0
=====  ==========  ========================  ===========  ===========  =============

Every round routed to 0 violations with no antenna net. Hold stayed at
+0.062 ns after round 1 (flow reading at fast), so the patch step added 2
hold buffers, and the hold buffers over all steps are 152 / 13 / 126 / 42 /
2, 335 in all.

The recording run ended in SIGNOFF FAIL on the rebuilt check alone (30
checks passed), because its views differ from release 1.2's, as a
recording run's must. ``make signoff`` exited with status 2: of the own
checks, ``clock-budget`` failed and every other passed (eight chains
flushed, reset-x, the withdrawn macro absent from netlist and GDS, the
floorplan check). The kit's decks as sign-off ran them wrote no marker
between the macros or on them (``scripts/drc_markers.py``: 0, 0 and 0).

============================  ===========================  ===========================
Figure                        Release 1.2 (run r39)        Run r44
============================  ===========================  ===========================
Setup, func                   +0.042 / +2.485 / +3.625     +0.247 / +2.609 / +3.683
Hold, func                    +0.149 / +0.092 / +0.053     +0.203 / +0.113 / +0.033
Setup, shift                  +18.804 / +23.344 / +25.914  +18.824 / +23.350 / +25.926
Hold, shift                   +0.149 / +0.092 / +0.053     +0.203 / +0.113 / +0.033
``clk`` skew                  0.355 / 0.234 / 0.166        0.567 / 0.431 / 0.330
``ring_clk`` skew             0.193 / 0.118 / 0.076        0.151 / 0.081 / 0.048
``clk`` mean arrival          3.608 / 2.215 / 1.448        3.521 / 2.177 / 1.425
``ring_clk`` mean arrival     1.894 / 1.165 / 0.767        1.957 / 1.196 / 0.775
``clk`` registers, slow       3.323 to 3.678               3.152 to 3.719
Clock slew, worst             76.0 ps                      107.5 ps
Power, workload (typical)     23.63 mW, clock 7.01 mW      21.89 mW, clock 5.32 mW
Cell area                     879,721 um2                  850,046 um2
Tree cells, final             3,292 (49,067 um2)           2,526 (31,416 um2)
Hold buffers, all steps       1,125                        335
IR drop                       0.057% VDD, 0.079% VSS       0.076% VDD, 0.091% VSS
============================  ===========================  ===========================

The final tree has run r43's cells (the patch step touches no clock net);
the ``clk`` spread moved from 0.554 to 0.567 ns at slow, with the same
earliest pin and a later latest one, which was not traced further. The
region densities of run r44's final database were not read; run r43's are
in section 3.

``scripts/slack_table.sh`` (commit ce5d16f's reading order) on run r44's
final database and sign-off's SPEF of the recording run, over the common
endpoints of each mode, in ns:

======  =====  =====  ==========  ===========  ===============  ==========  ==========
Corner  Mode   Check  Endpoints   Flow, worst  Sign-off, worst  Flow, mean  Sign-off,
                                                                            mean
======  =====  =====  ==========  ===========  ===============  ==========  ==========
slow    func   setup  19,186      +0.246       +0.246           15.506      5.945
slow    func   hold   19,159      +0.203       +0.203           2.321       2.321
slow    shift  setup  18,755      +0.246       +18.824          15.732      31.384
slow    shift  hold   12,515      +0.203       +0.203           0.862       0.862
typ     func   setup  19,186      +2.608       +2.608           17.249      7.689
typ     func   hold   19,159      +0.113       +0.113           1.336       1.336
typ     shift  setup  18,755      +2.608       +23.350          17.481      33.430
typ     shift  hold   12,515      +0.113       +0.113           0.506       0.506
fast    func   setup  19,186      +3.683       +3.683           18.222      8.662
fast    func   hold   19,159      +0.033       +0.033           0.781       0.781
fast    shift  setup  18,755      +3.683       +25.926          18.457      34.577
fast    shift  hold   12,515      +0.033       +0.033           0.304       0.304
======  =====  =====  ==========  ===========  ===============  ==========  ==========

Each worst figure equals sign-off's own report. The means differ for the
reason given in section 3. A first reading of this table ran run r43's
checkout of ``scripts/slack_compare.tcl`` (constraints read before the
parasitics) and gave -0.021 ns of hold at fast on the same ``scan_in[3]``
port path; it was discarded for the reason of section 3.

.. image:: r44_final.png
   :width: 480

6. Release run
==============

After ``make update-views``, ``signoff run signoff/htp.toml --release --out
build/signoff/release`` on the same build ended in SIGNOFF PASS, 32 checks
passed (frozen and levels not applicable), in 37 minutes: the rebuilt check
passed against the new views, the record check passed against the
recording run's 18 figures, and DRC ran on the main deck only, as sign-off
runs it for a release of over 10,000 cells. The release commit commits run
r44's timing models (the abstract is unchanged) and its row of
``runs/signoff.csv``.

7. Not done
===========

* ``clk`` is over its skew budget at every corner, wider than release
  1.2's, and ``clock-budget`` stays in ``signoff/pending``.
* Clock network power (5.32 mW, target 5.0), tree cells (2,526, target
  1,500) and the mean ``clk`` insertion at slow (3.521 ns, target 2.5)
  miss the targets of this work. Three structures have been recorded
  against them: release 1.2's padded tree (record r39), trial v1 (record
  r40, section 2) and the tree balanced by structure (this record). What
  limits all three is the padding: pads are 946 of release 1.2's 3,292
  cells and 1,162 of this tree's 2,526, and the ECO rounds' pads, placed
  and judged before their own reroute, are what the routed tree then
  undoes (section 2).
* Clock nets are not kept through the ECO rounds; every round routes every
  net again, and no routing rule is applied to clock nets beyond their
  Metal4 and Metal5 layer range (record r40).
* The scan_mode=1 paths are timed by sign-off only (HTP specification,
  section 9.3).
* The ECO rounds and the patch step read their constraints before their
  parasitics, so their port budgets may take another reference register
  than sign-off's (section 3). The patch step read +0.062 ns of hold at
  fast where sign-off read +0.033 ns; which endpoints differ was not
  traced, and the flow's stages were not changed.
