.. ----------------------------------------------------------------------------
.. r46_signoff.rst : RTL faults mended, one new layout, release 1.4
.. ----------------------------------------------------------------------------

=====================================================
r46: four RTL faults mended, new layout, release 1.4
=====================================================

1. What was run
===============

Run r46 is the first layout of commit c03cc2f's RTL. Four faults of the
release 1.3 RTL were mended there, each with a test that fails on the old
RTL and passes on the new one:

================================  =====================================  ==========================================
Fault                             Mend                                   Test, and its result on commit 3274797
================================  =====================================  ==========================================
A packet under way at a           ``ring_node`` takes bytes only once    ``reset`` run of the bench: 14 errors
``ring_rst_n`` release is parsed  an edge with ``ring_in_valid`` low     (the issue's ``01 21 00 51 00``, ENUMs
from its middle                   has been seen, the edge before its     and the tail of a cut packet executed)
                                  first edge out of reset included
A refused macro claim empties     ``error_buffer`` yields its port and   ``busy`` run of the bench: 14 of 20
the error buffer's read-ahead     drops its queue only on                claims leave wrong dots in the next
                                  ``macro_owned`` (access to end of      line
                                  claim); ``lattice_banks`` uses
                                  ``lattice_access`` alone
Crossing FIFO slots cleared by    the slots of ``ring_bridge`` have no   ``make crossing-reset``: 970 of 1,126
the writer's reset while the      reset                                  request points and 2,000 of 2,151
reader pops them                                                         response points hold a word never pushed
``rst_n`` moves macro pins        the registers behind the pins take     ``make macro-pins``: 164 pin changes
between ``clk`` edges             ``memory_rst_n``, ``rst_n`` re-timed   between edges in 9 cases; ``make
                                  by two more ``clk`` flip-flops         memory-reset``: 28 of 28 register
                                                                         groups on the domain reset
================================  =====================================  ==========================================

The run is ``make finish`` at 12 threads from a fresh clone of commit
c03cc2f with an empty build folder, then, on the same build after the
commits that followed (tests, documents and the patch step's fix below),
``make views``, ``make update-views`` and ``make signoff
SIGNOFF_ARGS=--record``.

The flow's stages took 183 minutes: 9 to the tree (synthesis and placement
included), 24 global route, 42 detailed route, 41 and 33 for the ECO
rounds, 30 for the three patch rounds and 4 to finish. The views, the
recording sign-off run and the own checks took 65 minutes more, 48 of them
DRC.

2. Patch step and EST-0104
==========================

The first patch round stopped on its first clock pad:

.. code-block:: text

   PATCH: setup -0.923 ns before the edit
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   [ERROR EST-0104] inconsistent parasitics state

The round's clock balance takes pads out straight in the database and adds
pads with the resizer's ``insert_buffer``. The installed resizer refuses to
start an edit while the estimator holds nets that database changes have
made invalid, and the first pad added after a pad had been taken out met
that state. Run r45 interleaved the two kinds of edit in the same way and
passed. Commit 311206e takes every pad out first, then estimates the
parasitics from placement and reads the round's extraction again, without
the nets that the removals changed, which therefore keep their estimate as
before, and only then adds pads. ``make finish`` on the same build then
remade the patch step and the steps after it only. The three rounds:

=====  =============================  ===============  =============  ======  =================
Round  Clock balance (slow spread)    Setup, repaired  Setup, routed  Hold    Nets routed again
=====  =============================  ===============  =============  ======  =================
1      33 out, 55 in, 0.439 -> 0.191  +0.104           -0.094         +0.054  160
2      4 out, 165 in, 0.280 -> 0.171  +0.031           -0.129         +0.040  305
3      tree read only                 +0.100           +0.115         +0.067  13
=====  =============================  ===============  =============  ======  =================

The spreads are the flow's derated readings at slow, in ns. The routed
setup and hold are the flow's own readings after each round's route, and
the third round's equal sign-off's worst figures.

3. Sign-off
===========

The recording run ended in SIGNOFF PASS with 31 checks passed (frozen,
levels and record not applicable), the rebuilt check included, because
``make update-views`` had copied the new views before it. Every own check
passed: the eight chains flush under ``scan-shift``, reset-x,
crossing-reset, macro-pins, memory-reset, the withdrawn-macro check on
netlist and GDS, the floorplan check on the final database (utilization
56.2%, macro places, every two macros 7.56 um apart, pins, chains) and the
clock skew within budget at every corner. ``make signoff`` exited with
status 0. The crossings check passed with the new ``ring_valid_before``
and the re-timed reset's two flip-flops in the netlist, and ``faults``
passed with the two new planted faults (11 of 11). The kit's decks wrote
no marker between the macros or on them (``scripts/drc_markers.py``: 0, 0
and 0).

Sign-off's figures and the clock-skew script's, ns at slow / typical /
fast:

============================  ===========================  ===========================
Figure                        Release 1.3 (run r45)        Release 1.4 (run r46)
============================  ===========================  ===========================
Setup, func                   +0.270 / +2.659 / +3.724     +0.115 / +2.521 / +3.667
Hold, func                    +0.209 / +0.118 / +0.053     +0.176 / +0.110 / +0.067
Setup, shift                  +18.899 / +23.409 / +25.972  +17.911 / +22.836 / +25.626
Hold, shift                   +0.209 / +0.118 / +0.053     +0.213 / +0.137 / +0.070
``clk`` skew                  0.207 / 0.114 / 0.102        0.255 / 0.147 / 0.103
``ring_clk`` skew             0.151 / 0.081 / 0.048        0.177 / 0.100 / 0.061
``clk`` mean arrival          3.452 / 2.125 / 1.384        3.452 / 2.132 / 1.394
``ring_clk`` mean arrival     1.957 / 1.196 / 0.775        1.983 / 1.212 / 0.788
``clk`` arrival range, slow   3.233 to 3.440               3.242 to 3.497
Clock slew, worst             107.5 ps                     107.6 ps
Power, workload (typical)     21.91 mW, clock 5.33 mW      21.54 mW, clock 5.02 mW
Cell area                     850,460 um2                  850,121 um2
Synthesized cells             50,046                       49,740
IR drop, VDD and VSS          0.076% and 0.089%            0.064% and 0.107%
============================  ===========================  ===========================

The tree's cells by step (``scripts/clock_cells.tcl``; buffers, inverters
and pads below both clock ports, the 96 clock gates apart):

====================  ======  ==========  =====  ================
Database              Cells   Area (um2)  Pads   Diodes on clocks
====================  ======  ==========  =====  ================
After the tree step   1,642   22,965      335    0
After global route    1,888   25,197      581    15
After ECO round 1     2,097   27,093      790    18
After ECO round 2     2,324   29,152      1,017  18
Final                 2,508   30,858      1,200  18
====================  ======  ==========  =====  ================

Hold buffers by step (tree step / global route / ECO round 1 / ECO round 2
/ patch) were 163 / 6 / 109 / 25 / 6, 309 in all. The floorplan check's
region densities in the final database: lattice block 23.7%, pin channel 1
23.5%, pin channel 2 29.6%, south-west band 70.0%, east region 70.1%,
elsewhere 4.2%.

.. image:: r46_final.png
   :width: 480

The picture shows run r46's final database, one rectangle for each placed
cell, coloured by unit (``flow/dump_cells.tcl`` and
``flow/layout_image.py``).

4. Release run
==============

After the release commit fa45f62 (run r46's timing models and its row of
``runs/signoff.csv``; the abstract is unchanged), ``make signoff
SIGNOFF_ARGS="--release --out build/signoff/release"`` ran on the same
build at 12 threads. The stage stamps found every stage unchanged, the views
came out equal to the committed ones, and the release run ended in SIGNOFF
PASS with 32 checks passed (frozen and levels not applicable), the rebuilt
and record checks included, with DRC on the main deck only, as sign-off
runs it for a release of over 10,000 cells. Every own check passed again,
and ``make signoff`` exited with status 0, in 37 minutes.

5. Not done
===========

* The first ECO round's route left one net of ``u_config_regs`` 600 um
  long without a buffer, at 3.17 ns of slew and -3.348 ns of setup in the
  round's own reading; the second round repaired it. Its cause was not
  traced.
* Clock network power (5.02 mW, target 5.0), tree cells (2,508, target
  1,500) and the mean ``clk`` insertion at slow (3.452 ns, target 2.5)
  still miss the targets of the clock tree work.
* The flow's and sign-off's readings of the final database were not
  joined endpoint by endpoint (``scripts/slack_table.sh``); their worst
  setup and hold agree.
* The limits of the new tests are listed in the README's open items.
