.. ----------------------------------------------------------------------------
.. integration.rst : HTP views and rules for chip integration
.. ----------------------------------------------------------------------------

=======================
HTP integration notes
=======================

1. Block
========

HTP is one flat hardened block (top module ``htp``) on IHP SG13G2. It holds
about 47,000 logic cells and nine single-port SRAM macros, runs its pixel
clock at 103 MHz and is placed six times on the chip, each copy feeding one
2,048-pixel segment of the print bar. Its function, ports and registers are
given in the HTP specification and the HTP interface specification, and the
macros in the HTP memory map. The block uses Metal1 to Metal5 for signals
and Metal5 and TopMetal1 for its power grid. TopMetal2 is left to the chip.

Every figure in these notes names the flow run and commit that produced it.
Release 1.4 comes from run r46, which built commit 311206e (the RTL of
commit c03cc2f) from a clean clone with an empty build folder through
``make finish``, then wrote and committed the views (``make views``,
``make update-views``) and ran sign-off on the same build. Release 1.4
changes the RTL (ring node, error buffer port, crossing FIFOs, reset of
the registers behind the macro pins) and the patch step, and keeps the
outline, the pins, the floorplan and the supply straps of release 1.1. Where these notes give run
r28's or run r39's figures for those, they hold for run r46, whose abstract
equals release 1.0's. The main figures are listed below.

==========================  ==============================  =====================
Item                        Value                           Run
==========================  ==============================  =====================
Outline                     1,823 x 1,216 um                r39, commit 86d4516
Logic cells, synthesized    46,462                          r46, commit 311206e
Flip-flops                  6,224, all scanned              r46, commit 311206e
Clock gates                 96 ``sg13g2_slgcp_1``           r46, commit 311206e
Standard-cell area, final   850,121 um2, fill excluded      r46, commit 311206e
Macro area                  901,705 um2                     r39, commit 86d4516
Power, workload             21.54 mW at the typical corner  r46, commit 311206e
Sign-off verdict            SIGNOFF PASS (release)          r46, commit 311206e
==========================  ==============================  =====================

The recording run of run r46 passed all 31 of its checks, among them
routing, antenna, DRC (0 markers), LVS, IR drop, power, the clock checks,
the electrical limits, setup and hold at every corner in both modes (worst
setup +0.115 ns at the slow corner, worst hold +0.067 ns at the fast
corner) and the rebuilt check, which compares the new views with the
committed ones. The release run on the same build passed all 32 checks.
The skew of both clocks is within the budget of the HTP specification
(section 8.2). The views committed under ``views/`` are run r46's.
Release 1.2 (run r39, commit 3dc7f70), release 1.3's first cut (run r44,
commit 55ac525) and release 1.3 (run r45, commit 09c31ba) stay buildable
from their commits.

2. Views
========

Every view comes from the routed database of one flow run. ``make views``
runs ``flow/views.tcl`` once for each corner, and each session reads the
database, the Liberty files of its corner only, the functional constraints
and the parasitics extracted by OpenRCX with the platform's rules. The
views are written to ``build/flow/results/ihp-sg13g2/htp/base/views/`` and
are listed below.

=================  ================================  ============================================
View               File                              Contents
=================  ================================  ============================================
Layout             ``6_final.gds`` (flow results)    GDS of the routed block, from ``make finish``
Abstract           ``htp.lef``                       outline, pins, supply pins, obstructions
Timing, slow       ``htp_slow.lib``                  1.08 V, 125 C
Timing, typical    ``htp_typ.lib``                   1.20 V, 25 C
Timing, fast       ``htp_fast.lib``                  1.32 V, -40 C (SRAMs at their -55 C view)
Netlist            ``htp.v``                         flat Verilog of ``htp``, no supply pins
Parasitics         ``htp_slow.spef``,                extracted RC of every signal net, one file
                   ``htp_typ.spef``,                 a corner
                   ``htp_fast.spef``
Constraints        ``constraints/htp_func.sdc``,     the block's own modes, each sourcing
                   ``constraints/htp_shift.sdc``     ``constraints/htp_common.sdc``
=================  ================================  ============================================

The timing models are written in functional mode. They hold the setup and
hold of every input against its clock, the clock-to-output delay of every
output against its load, and the shortest and longest clock tree path at
``clk`` and ``ring_clk``. They carry the corner's nominal delays, without
the block's 5% derates or clock uncertainty, so the chip applies its own.
The inputs are modelled without a driving cell, and the setup and hold
values are single numbers taken at an ideal transition on the pin.
``scan_en`` and ``scan_mode`` have no arcs, because functional mode holds
them at 0, so scan shift is not in the models. VDD and VSS appear as plain
inputs without arcs. The area attribute of the models (2,034,027 um2 in run
r46, commit 311206e) is not the outline, so chip area is taken from the
abstract.

The extraction rules hold one RC corner. Each corner's SPEF is that
extraction with its capacitance scaled as sign-off scales it: 1.12 at the
slow corner, 1.00 at the typical and 0.88 at the fast. Time each corner
with its own file, and load one corner a session. The netlist leaves out only the cells without a signal pin
(fill), and keeps the antenna diodes, so that it matches the SPEF.

3. Outline and pins
===================

The block is a rectangle of 1,823 x 1,216 um with its origin at the
south-west corner. The core, where every cell and macro sits, is inset to
x 20.16 to 1,802.88 and y 22.68 to 1,194.48 um. Each interface has one edge,
and the data flows from west to east.

The pins of run r28 (commit bf4c41b) are listed below by edge, as its
routed database holds them. They are unchanged since run r25. Each pin is a
0.2 um wide rectangle, 0.8 um long, that touches the die edge. Positions
are pin centres in um, and the ports are given in order from the first
position to the last.

=====  ======  ======================  ================================================
Edge   Layer   Positions (um)          Ports in order
=====  ======  ======================  ================================================
West   Metal3  y 42.84 to 212.52       ``rgb_data[0]`` to ``rgb_data[23]``, ``rgb_valid``,
                                       ``rgb_sol``, ``rgb_eol``, ``rgb_sop``, ``rgb_ready``
East   Metal3  y 442.68 to 642.60      ``dot_data[0]`` to ``dot_data[15]``, ``dot_valid``,
                                       ``dot_sol``, ``dot_eol``, ``dot_sop``, ``dot_ready``
North  Metal2  x 885.60 to 1,005.12    ``ring_in_data[0]`` to ``[7]``, ``ring_in_valid``,
                                       ``ring_clk``, ``ring_rst_n``, ``ring_out_valid``,
                                       ``ring_out_data[0]`` to ``[7]``
South  Metal2  x 120.48 to 869.76      ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
                                       ``scan_mode``, ``scan_en``, ``rst_n``, ``clk``
=====  ======  ======================  ================================================

The pins are spread evenly over each span and snapped to the routing
tracks. Every output leaves a flip-flop through a buffer, and every input
lands in a flip-flop, except ``dot_ready``, which passes one gate to the
egress output register.

4. Power
========

4.1 Supply pins
---------------

The block has one supply, VDD at 1.2 V, and its ground VSS. The SRAM
periphery and array supplies are joined to VDD inside the block. The supply
pins are the block's TopMetal1 straps, which run north to south over the
whole core. Nothing is drawn on TopMetal2.

The straps of run r28 (commit bf4c41b), unchanged since run r25, are
listed below. They are 2.2 um wide, and straps of the two nets alternate
every 37.8 um. One VSS strap reaches y 1,195.11 um.

=====  =====  ===============================  =================  ==========
Net    Count  Centres (um)                     y span (um)        Layer
=====  =====  ===============================  =================  ==========
VDD    23     x = 71.56 + 75.6 k, k = 0 to 22  22.46 to 1,194.70  TopMetal1
VSS    24     x = 33.76 + 75.6 k, k = 0 to 23  22.05 to 1,194.70  TopMetal1
=====  =====  ===============================  =================  ==========

4.2 Chip grid and feed points
-----------------------------

The chip is assumed to run TopMetal2 straps east to west over the block,
one VDD and one VSS strap in every 150 um, so that a strap of either net
lies every 75 um. The block's IR drop is computed with its supply fed at
every crossing of a chip strap with a block strap of the same net, which
gives 184 VDD and 192 VSS feed points. Where the block will sit on the
chip grid is not known yet, so the chip straps are centred on the die with
VDD lowest, at y = 45.5 + 150 k for VDD and y = 120.5 + 150 k for VSS
(k = 0 to 7).

The chip must place a TopVia2 on every such crossing. A coarser chip pitch
or a different offset changes the block's drop, and the feed points must
then be written again by ``make -f flow/Makefile ir-sources``
(``IR_PAIR_PITCH`` sets the pair pitch) and the drop judged again.

4.3 IR-drop budget
------------------

The HTP specification allows a static drop of 3% per rail, which is 36 mV
at 1.2 V, from the chip's supply to any cell of the block. The drop of the
chip's grid up to the feed points and the drop of the block from the feed
points to its cells add, so the chip's grid may use only what the block
leaves. Sign-off measures the block's share with ideal supplies at the feed
points of section 4.2. The shares of run r46 are listed below.

=====  =================  ===========  ========================  ===================
Rail   Block drop         Share of 3%  Left for the chip's grid  Run
=====  =================  ===========  ========================  ===================
VDD    0.773 mV (0.064%)  2.1%         35.2 mV (2.936%)          r46, commit 311206e
VSS    1.288 mV (0.107%)  3.6%         34.7 mV (2.893%)          r46, commit 311206e
=====  =================  ===========  ========================  ===================

The block's drop was computed from its average power over the whole
workload run of the testbench (21.54 mW at the typical corner, 18.0 mA, in
run r46). Pixels flow during 23% of that run, and the rest is reset,
enumeration and the configuration and lattice load over the ring. The drop
during a sustained pixel stream is therefore larger and has not been
computed, so the chip's grid should not be planned on the whole remainder.
The chip's own drop to the feed points carries the current of all six
copies.

5. Clocks
=========

The block has two clocks, asynchronous to each other. Scan shift runs both
at 40 ns. ``clk`` enters on the south edge at x 869.76 and ``ring_clk`` on
the north edge at x 942.24, both on Metal2. The clocks are listed below.

============  ===========  ============  ==================================
Clock         Functional   Scan shift    Domain
============  ===========  ============  ==================================
``clk``       9.708 ns     40 ns         pixel pipeline, registers, macros
``ring_clk``  20 ns        40 ns         ring node, ring side of the FIFOs
============  ===========  ============  ==================================

Each clock drives one balanced tree inside the block, with clock gates
whose test enable is ``scan_en``. Every path between the two domains passes
a synchronizer, so the chip may derive the clocks from unrelated sources.

The insertion delays of run r46 (commit 311206e) are listed below, in ns
from the clock pin to the register clock pins. The model columns are the
shortest and longest clock tree paths of the timing models (rising edge,
``scripts/model_arcs.py``), with an ideal transition at the pin, and are
what the chip's tools see. The register columns are the earliest and latest
of the latest arrivals at the registers, from ``make clock-skew``, which
drives the pin with ``sg13g2_buf_4`` as sign-off does, so the two sets
differ by the driving cell. The port budgets of section 6 count from the
mean arrival at the registers, which the constraints compute from the
database at each run.

============  ======  =========  =========  =============  =============
Clock         Corner  Model min  Model max  Registers min  Registers max
============  ======  =========  =========  =============  =============
``clk``       slow    3.157      3.408      3.242          3.497
``clk``       typ     1.972      2.119      2.079          2.226
``clk``       fast    1.294      1.388      1.401          1.505
``ring_clk``  slow    1.785      1.955      1.847          2.024
``ring_clk``  typ     1.099      1.200      1.170          1.271
``ring_clk``  fast    0.719      0.786      0.785          0.847
============  ======  =========  =========  =============  =============

The nine macro clock pins arrive between 3.319 and 3.436 ns at the slow
corner, 2.112 and 2.172 ns at the typical corner and 1.433 and 1.462 ns at
the fast corner (run r46). The spread of ``clk`` over all its registers and
macros (0.255 ns at slow, 0.147 at typical, 0.103 at fast) is within the
specification's skew budget, against release 1.2's 0.355 / 0.234 / 0.166
ns. A chip path between a copy's registers and another block's should
still be timed with these arrivals rather than with one insertion delay.
The mean insertion delay of ``clk`` is 3.452 / 2.132 / 1.394 ns at slow /
typical / fast, and of ``ring_clk`` 1.983 / 1.212 / 0.788 ns (sign-off's
figures of run r46), against release 1.2's 3.608 / 2.215 / 1.448 and
1.894 / 1.165 / 0.767 ns (HTP specification, section 8.1). The tree draws
5.02 mW of the block's 21.54 mW on the workload, against 7.01 of 23.63 mW
in release 1.2.

6. Port timing
==============

6.1 Budgets
-----------

The port budgets are those of the HTP sign-off limits. The block meets
timing with any external delay inside the window of its port, counted from
the mean clock arrival at the block's registers. An input delay is the time
from the clock edge to the data at the pin, and an output delay is the time
that the outside needs from the pin to its capturing edge. Every input is
driven by ``sg13g2_buf_4`` and every output loaded with 20 fF. The budgets
are listed below.

===========================================  ==========  ===========  ===========
Ports                                        Clock       Input (ns)   Output (ns)
===========================================  ==========  ===========  ===========
``rgb_*``                                    clk         0 to 4.4     0 to 4.4
``dot_*``                                    clk         0 to 3.9     0 to 3.9
``ring_*``, ``ring_rst_n`` included          ring_clk    0 to 8.0     0 to 8.0
``rst_n``, ``scan_*`` and every port in      own clock   0 to 25% of  0 to 25% of
scan shift                                               the period   the period
===========================================  ==========  ===========  ===========

A quarter of the period is 2.427 ns on ``clk`` and 5 ns on ``ring_clk`` in
functional mode, and 10 ns on both in scan shift. ``scan_en`` and
``scan_mode`` are budgeted against both clocks. A minimum of 0 lets an
input change at the clock edge itself, and at an output it means that the
outside may ask for no hold time. ``rst_n`` and ``ring_rst_n`` are also
bounded to one period of their clock without a hold check, because their
assertion is asynchronous.

6.2 Boundary timing of the models
---------------------------------

The arcs of release 1.4's timing models (run r46, commit 311206e) are
summarized below, in ns relative to the block's clock pin, with outputs at
a 20 fF load, as ``scripts/model_arcs.py`` reads them from ``views/``.
Setup and hold are the largest over the ports of each row, and
clock-to-output is given as the smallest and largest.

=================  ===============  ============  ============  ============
Ports              Arc              Slow          Typical       Fast
=================  ===============  ============  ============  ============
``rgb_*`` inputs   setup            -2.222        -1.382        -0.925
``rgb_*`` inputs   hold             2.412         1.492         0.981
``rgb_ready``      clock to output  3.94 to 3.96  2.44 to 2.46  1.62 to 1.63
``dot_*`` outputs  clock to output  3.88 to 4.31  2.39 to 2.64  1.58 to 1.73
``dot_ready``      setup            1.212         0.618         0.285
``dot_ready``      hold             2.357         1.469         0.991
``ring_in_*``      setup            -0.648        -0.395        -0.260
``ring_in_*``      hold             0.933         0.568         0.367
``ring_out_*``     clock to output  2.41 to 2.61  1.49 to 1.61  0.98 to 1.05
=================  ===============  ============  ============  ============

The clock-to-output delays include the block's insertion delay, and the
hold values of the inputs are large for the same reason. The models also
carry arcs that the table leaves out: setup and hold of ``scan_in[*]``,
clock-to-output of ``scan_out[*]`` and setup of ``rst_n`` and
``ring_rst_n``.

A chip that brings the clock edge to the block's clock pin at one time,
with the port delays inside the budgets of section 6.1, leaves the margins
below on these arcs, in ns at slow / typical / fast. The budgets count from
the mean arrival at the registers (``clk`` 3.452 / 2.132 / 1.394 ns,
``ring_clk`` 1.983 / 1.212 / 0.788 ns, sign-off's figures of run r46), so
an input arrives at the pin between that arrival and that arrival plus its
budget, and an output must leave the pin before the next edge at the
registers less its budget. Input setup is the period less the model's
setup, the mean arrival and the budget, and input hold is the mean arrival
less the model's hold. Output setup is the period less the budget and the
largest clock-to-output past the mean arrival, and output hold is the
smallest clock-to-output past the mean arrival.

=================  ======  ==========================  =======================
Ports              Budget  Setup margin                Hold margin
=================  ======  ==========================  =======================
``rgb_*`` inputs   4.4     4.078 / 4.558 / 4.839       1.040 / 0.640 / 0.413
``dot_ready``      3.9     1.144 / 3.058 / 4.129       1.095 / 0.663 / 0.403
``ring_in_*``      8.0     10.665 / 11.183 / 11.472    1.050 / 0.644 / 0.421
``rgb_ready``      4.4     4.805 / 4.984 / 5.076       0.484 / 0.310 / 0.224
``dot_*`` outputs  3.9     4.954 / 5.297 / 5.476       0.431 / 0.261 / 0.183
``ring_out_*``     8.0     11.378 / 11.606 / 11.743    0.423 / 0.275 / 0.191
=================  ======  ==========================  =======================

Every margin is positive, so the models agree with the budgets that
sign-off holds inside the block. The margins are printed by
``scripts/model_arcs.py views --arrivals 3.452,2.132,1.394
1.983,1.212,0.788``, which reads the periods and budgets from
``constraints/htp_func.sdc``; on release 1.2's models and arrivals it gave
the hand-computed margins of that release to within 0.005 ns (the hand
figures used the table's rounded clock-to-output). They were not checked
by a chip-level timing run.

6.3 Constraints at the chip
---------------------------

The block's SDC files time the block alone. They create the clocks on the
block's ports, drive every input with a cell and take their reference
pins from a Tcl file installed with the sign-off command
(``/opt/signoff/sdc.tcl``), so the chip does not read them as they are.

At the chip, each copy is timed through its timing model. The chip's clock
tree must treat each copy's ``clk`` and ``ring_clk`` pin as a sink with the
model's insertion delay, so that the copy's registers and the registers
beside it see the same edge. The budgets hold as written only with that
alignment, and any skew between the outside registers and the block's mean
arrival moves each window by the same amount. The chip adds its own
uncertainty and 5% derates to the nominal arcs. Functional mode needs
``scan_en`` and ``scan_mode`` at 0 by case analysis, and scan shift needs
both at 1.

With the models, no path between ``clk`` and ``ring_clk`` inside a copy
is visible at the chip. A flat chip run with ``htp.v`` and the corner's SPEF
must carry the bounds of ``constraints/htp_common.sdc`` for every copy.
There the crossings into each synchronizer's first stage and each FIFO head
register are bounded to the shorter period with ``-ignore_clock_latency``
and have no hold check, and ``rst_n`` and ``ring_rst_n`` are bounded to one
period of their clock. Declaring ``clk`` and ``ring_clk`` as clock groups would remove
these bounds, so the chip must not do it in a flat run.

7. Resets
=========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain, so the chip may drive them from
any source. Either domain may be reset alone, as listed below.

==============  ===========================================  ==================================================
Reset           While asserted                               After the release
==============  ===========================================  ==================================================
``rst_n``       pipeline emptied, carried errors and          the synchronizer takes the first two ``clk``
                registers back to defaults, ``rgb_ready``     edges, ingress starts on the third and
                and ``dot_valid`` low, the ring answers       ``rgb_ready`` rises on the fourth
                pixel-domain requests with RESET
``ring_rst_n``  ``ring_out_valid`` low, forwarding stopped,   a packet that starts on the third ``ring_clk``
                half-received packet dropped, node            edge or later is handled whole, one under way
                identifier back to 62                         at the release is dropped whole, and the copy
                                                              answers only broadcast WRITEs until the host
                                                              enumerates the ring again
==============  ===========================================  ==================================================

A reset of either domain clears both crossing FIFOs, and the pixel
pipeline keeps running through a ring reset. Macro contents survive every
reset and are undefined after power-up, so the lattice must be loaded
before the first page. The registers behind the macro pins take a copy of
``rst_n`` that is re-timed to ``clk``, so an assertion at any time moves
no macro pin between ``clk`` edges. The sequences are given in the HTP
specification, section 2.2.

With ``scan_mode`` high the synchronizers are bypassed and the ports drive
the resets directly. During scan shift the tester holds both reset ports
high.

8. Scan and test
================

Every flip-flop is scanned, in eight chains. The modes are set at the ports
as listed below.

======  ===========  =============  =================================================
Mode    ``scan_en``  ``scan_mode``  Conditions
======  ===========  =============  =================================================
func    0            0              clocks at their functional periods
shift   1            1              both clocks at 40 ns, both reset ports held high
======  ===========  =============  =================================================

The chains of run r46 (commit 311206e) are listed below, from its scan
report. A shift passes from ``scan_in[i]`` to ``scan_out[i]`` in exactly as
many edges of the chain's clock as the chain has registers, without
inversion. ``make scan-shift`` flushed a pattern through all eight chains
of the final netlist of run r18, and the same simulation failed on a copy
with chain 0 cut.

=========  ============  =========  ==================================
Chain      Clock         Registers  Ports
=========  ============  =========  ==================================
0 to 6     ``clk``       820        ``scan_in[i]``, ``scan_out[i]``
7          ``ring_clk``  484        ``scan_in[7]``, ``scan_out[7]``
=========  ============  =========  ==================================

The last register of each chain drives its ``scan_out`` through a buffer,
without a lockup latch. A chip that joins the chains of several copies, or
a ``clk`` chain to a ``ring_clk`` chain, must add its own lockup latch
wherever the clock arrivals differ.

Only the two modes above are timed at sign-off. A capture cycle with
``scan_mode`` high and ``scan_en`` low is not timed.

The SRAMs are in no chain. ``scan_mode`` holds their enables low, their
BIST ports are tied inside the block, and the chip tests them by ring
readback (HTP interface specification, section 4).

9. Keep-outs and edges
======================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip places no cell and routes no wire inside it on those layers.
TopMetal2 over the block is free for the chip's supply straps. The eight
lattice macros fill the west of the core above a 259 um band of cells, and
the error buffer sits in its north-east corner. Their places are given in
the HTP memory map, section 2. Every two macros stand at least 7.56 um
apart, so the kit's spacing rules hold between the SRAM layouts, and the
kit's decks found no marker in or between them (runs r34, r39, r44, r45
and r46). Their halos lie inside the core and ask nothing of the chip.

The routed block also uses the margin between core and die edge. The least
distances from each die edge in run r46 (commit 311206e) are listed below.
The wire column was measured by ``scripts/edge_clearance.tcl`` on the final
database and counts the wire segments and via enclosures of every signal
net on Metal2 to Metal5, apart from the nets that join a block pin. The GDS
column was measured by ``scripts/edge_clearance.py`` on the GDS of the same
run, over Metal1, NWell, Activ and GatPoly of the whole hierarchy.

=====  ==========  ======  ==========================================  ================
Edge   Wire (um)   Layer   Net                                         GDS (um)
=====  ==========  ======  ==========================================  ================
South   4.055      Metal4  ``u_curve_red/net8890``                     22.460 (Metal1)
East   10.375      Metal5  ``u_egress/htp_clkpad_eco_1_137_net8730``   19.830 (NWell)
West    1.295      Metal5  ``scan_enable_0_2_6``                       19.920 (NWell)
North  16.755      Metal4  ``net8558``                                 21.300 (Metal1)
=====  ==========  ======  ==========================================  ================

The abstract carries no antenna values, so the chip's router cannot judge
the antenna ratio of a net that joins a block pin. The chip must protect
every such net itself, for example with a diode beside each pin.

10. Six copies
==============

10.1 Ring and enumeration
-------------------------

The six copies are instances of the same views. Each copy has its own
pixel and dot ports, and all six share the register ring. The
``ring_out_*`` ports of one copy drive the ``ring_in_*`` ports of the next,
and the host closes the ring. Each copy forwards a packet with a delay of
three ring cycles, so a packet takes 18 ring cycles (360 ns) more to pass
all six.

After a ring reset every copy has identifier 62 and answers only broadcast
WRITEs. The host then sends an ENUM packet with identifier 0, each copy
takes the identifier it receives and forwards the next one, and the packet
returns with identifier 6. The copies are therefore numbered 0 to 5 in ring
order, without strap pins. A broadcast WRITE (identifier 63) loads the
lattice and the common configuration into all six in one pass, and each
copy's phase registers are written to it alone (HTP interface
specification, section 3). With ``MATRIX_SIZE`` 4, 2,048 is a multiple of
the matrix size, so every copy continues its neighbour's matrix with a
column phase of 0.

The ring between two copies is a path from one copy's ``ring_out_*`` to the
next copy's ``ring_in_*``. With release 1.4's models (run r46, commit
311206e, section 6.2) at a 20 fF load it takes at most 2.61 ns of
clock-to-output and -0.648 ns of setup at the slow corner, which leaves
18.04 ns of the 20 ns period for the wire and the clock skew between the
copies. At the fast corner the shortest clock-to-output (0.98 ns) exceeds
the hold (0.367 ns) by 0.61 ns, which bounds how much later ``ring_clk``
may reach the receiving copy than the sending one, before the chip's hold
uncertainty.

The copies may share ``clk``, ``ring_clk`` and the scan controls. Whether
they share their reset ports is the chip's choice.

10.2 Orientation and spacing
----------------------------

The abstract declares no symmetry, and the block was built and judged in
R0 only. A copy mirrored about the x axis (MX) keeps its pixel pins on the
west and its dot pins on the east, and swaps the ring pins onto the south
edge and the clock, reset and scan pins onto the north edge. Mirroring
about the y axis would move the pixel and dot pins to the opposite edges,
against the west-to-east data flow.

The copies must not abut, because the routed wires of section 9 reach the
edges. The chip leaves a gap between copies, wide enough for its own
wiring to the pixel and dot pins, and its DRC on the assembled copies
decides the least gap.

11. Not checked
===============

The following was not run or not judged for chip integration, and each
item stays open until it is.

* Spacing across the edges of neighbouring copies. No DRC has been run on
  two or more copies placed together, abutted or not.
* Any orientation other than R0. No DRC, LVS or timing run has used a
  mirrored or rotated copy.
* The timing models against flat timing at the chip. The models were
  compared once with the block's own timing of ``htp.v`` and the corner's
  SPEF, for one input and one output at the slow and fast corners (run
  record "Timing models against the block's own timing", run r18's
  database). The input arcs agreed within 0.1 ps. The clock-to-output arcs
  were 41 ps (slow, late) and 48 ps (fast, early) later than the block's own
  arrivals, since the model counts the constraints' output load twice and
  has one table an edge, taken from the late path. A hold check at the chip
  on a path that starts at a block output is therefore up to 48 ps
  optimistic with the models: leave that margin on those paths, or time
  them flat. Setup on them is pessimistic by about 40 ps.
* Scan shift at the chip. The models carry no shift-mode arcs, and no chip
  shift timing has been run.
* IR drop during a sustained pixel stream, the chip's own drop to the feed
  points, and electromigration of the block's grid.
* A ring of six copies. The testbench holds one copy, so enumeration,
  broadcast and forwarding through six copies have not been simulated, and
  the ring timing between copies rests on the model figures of section
  10.1 without chip wires.
* Gate-level simulation with delays. The testbench ran on the final
  netlist of run r46 without cell or wire delays, and no simulation with
  extracted delays has been run.
* Antenna ratios of nets that join a block pin at the chip.
