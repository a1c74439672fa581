.. ----------------------------------------------------------------------------
.. r33_clock_tree.rst : macro gap, designed clock tree and global route
.. ----------------------------------------------------------------------------

======================================================================
r33: lattice rows apart, a designed clock tree, judged at global route
======================================================================

1. Cause
========

Release 1.0 (run r32) left three faults that no sign-off check counts. The
back-to-back lattice rows b0/b1 hi and b2/b3 lo abutted, and the kit's
back-end deck found 1,297 M2.b markers where the two SRAM layouts' Metal2
shapes stood 0.05 um apart. The stock tree builder spread ``clk`` over
0.963 / 0.610 / 0.406 ns at slow / typical / fast against 0.300 / 0.200 /
0.135 ns. The flow timed the cells with the PDK's Liberty while sign-off
read the ORFS platform's copy. Run r33 covers the changes of commit 9eff9c0
and the trials that led to them, each judged at global route on the
placement of that commit's flow. The closing run is run r34.

2. Macro gap
============

Two 512x32 SRAMs were laid back to back in a test layout, once abutting and
once 7.56 um apart, and the kit's KLayout deck was run on both (tables
``nwell`` and ``metaln``, then the whole main deck, and the extra rules on
the second). The layouts lie outside the repository.

.. code-block:: text

   layout                 M2.b markers   other markers
   abutting               648            none (main deck: metal1_pin_Offgrid on the
                                         SRAMs only, as on each SRAM alone)
   7.56 um apart          0              none, extra rules included

Two seams of 648 give the block's 1,297 of run r26 within one. The largest
spacing rule among the layers drawn within 5 um of the SRAM's edge is NW.b1
(1.8 um). Each SRAM alone gives no NW.b1 marker in the kit's wells deck,
so the 260 NW.b1 markers that the block's wells run wrote inside the SRAMs
in release 1.0 do not come from the SRAM layouts; the closing run's counts
are in record r34. The gap is two row heights, so no placement row is left
between the 2.5 um row cuts, and the floorplan check holds every two macros
to it (a pair that abuts, touches at a corner or lies 1 um off diagonally
fails).

The shifted rows crowded the mouth of pin channel 2. With run r32's tree on
the new placement, global route ended its 30 extra iterations with 49
overflows, all at x 813 to 871, y 460 to 554 (die), where every net of the
channel leaves it on Metal3 or Metal5. The cells in the 95 um east of the
mouth filled 75.6% of it at placement against 63.2% in run r32. A density
cap of 60% there, beside the channels' own cap of 50%, left 39.8%, and the
router then needed 15 extra iterations and no overflow remained. The stage
may now take 60 extra iterations. Before the cap, the designed tree needed
37, and the incremental route after repair failed (GRT-0232).

3. Clock tree
=============

flow/clock_tree.tcl finds the clock ports, gates, registers and macros by
query and derives the regions from the lattice macros. Each trial below was
run through the tree step and global route, and the skew script then read
the global-route database (derates removed, every register and SRAM clock
pin). The skew is in ns at slow / typical / fast.

==========================================================  =========================  =========================  ============
Tree                                                        clk skew                   ring_clk skew              Hold buffers
==========================================================  =========================  =========================  ============
Run r32's stock tree (commit 94ecc59, old floorplan)        0.912 / 0.675 / 0.542      0.267 / 0.184 / 0.183      96
a: designed levels, gates at their registers, pads at slow  0.549 / 0.479 / 0.455      0.150 / 0.099 / 0.062      139
b: as a, gates split by branch across a lattice row         0.635 / not read / 0.338   0.135 / not read / 0.057   139
c: as b, gates held through the tree builder, 5 pad rounds  0.451 / 0.312 / 0.258      0.190 / 0.119 / 0.074      142
d: as c, pads on global routes, both corners, delay cells   0.559 / 0.365 / 0.274      0.229 / 0.143 / 0.090      83
==========================================================  =========================  =========================  ============

Trial a placed each gate at the middle of its registers, but the tree
builder moved 95 of the 96 gates towards its own branch points, six of them
onto a lattice macro (design review, finding R46). Seventeen gates have
registers on both sides of a lattice row, and their trees crossed the row
(R47): ``u_lattice_banks/side_gate``'s last buffer sat in channel 2 and
drove registers in the south-west band round the lattice block. Trial b
builds such a gate's tree by script, a branch for each part, and trial c
also holds the gates where the script placed them. Trial d padded on global
routes made inside the tree step, weighting both corners, with delay cells
for long pads. Its own reading after padding (0.317 / 0.156 ns with
derates) did not survive the stage's fresh global route.

Trial c is commit 9eff9c0. Its tree step pads in five rounds, 419 pads in
all, and reads 0.234 / 0.171 ns at slow / fast on placement parasitics
with derates, which global route raises to the figures above. The 5% to
95% range of the slow arrivals spans 0.22 ns, so most of the skew comes
from the tails::

   clk  slow  min 2.696  u_tetra_interp/difference[96]
              max 3.147  u_config_regs/ink_registers[1].knot_register[27].value[7]
        fast  min 1.138  u_tetra_interp/difference[96]
              max 1.396  u_lattice_address/out_high[1]

The tree step's cells of the clock network, from the same query on both
databases:

===============================  =================  =================
Cells                            Run r32's tree     Trial c
===============================  =================  =================
Tree builder                     1,814, 38,859 um2  1,308, 28,131 um2
Designed levels                  none               528, 9,333 um2
Pads                             none               419, 3,801 um2
Total                            1,814, 38,859 um2  2,255, 41,265 um2
===============================  =================  =================

4. Cell views
=============

Every stage, synthesis included, and every project script now reads the
standard cells from $FLOW_HOME/platforms/ihp-sg13g2/lib, as sign-off does.
The SRAMs stay on the kit's view, and sign-off takes the 1024x64's Liberty
from the platform, whose copy differs in one line: the ``A_DOUT``
capacitance limit, ``0.064`` in the kit and ``"6.4e-14"`` in the platform.
Synthesis on the platform's cells gave 46,774 logic cells over 668,351 um2
(46,775 over 668,528 um2 with the PDK's cells), and the starting
utilization stays 56.3%.

5. Not done
===========

The trials ran from working copies of the flow, not from commits, and
their databases are not kept. Trial b's typical corner was not read. No
trial reached detailed routing. The skew budget is missed at global route
by every trial. Designed nets over 400 um other than the feeds and split
branches have no repeaters (finding R45).
