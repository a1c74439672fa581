.. ----------------------------------------------------------------------------
.. integration.rst : HTP views and rules for chip integration
.. ----------------------------------------------------------------------------

=======================
HTP integration notes
=======================

1. Block
========

HTP is one flat hardened block (top module ``htp``) on IHP SG13G2. It holds
about 47,600 logic cells and nine single-port SRAM macros, runs its pixel
clock at 103 MHz and is placed six times on the chip, each copy feeding one
2,048-pixel segment of the print bar. Its function, ports and registers are
given in the HTP specification and the HTP interface specification, and the
macros in the HTP memory map.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
power grid. TopMetal2 is left to the chip.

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
Parasitics         ``htp.spef``                      extracted RC of every signal net
Constraints        ``constraints/htp_func.sdc``,     the block's own modes, each sourcing
                   ``constraints/htp_shift.sdc``     ``constraints/htp_common.sdc``
=================  ================================  ============================================

The constraints take the mean clock arrival from the helper that is
installed with the sign-off command (``/opt/signoff/sdc.tcl``), so they are
read in OpenROAD or OpenSTA where that helper is present.

The timing models hold the setup and hold of every input against its
clock, the clock-to-output delay of every output against its load, and the
shortest and longest clock tree path at ``clk`` and ``ring_clk``. They carry
the corner's nominal delays, without the block's 5% derates or clock
uncertainty, so the chip applies its own. The inputs are modelled without a
driving cell, and the setup and hold values are single numbers taken at an
ideal transition on the pin. VDD and VSS appear in the models as plain
inputs without arcs, not as supply pins. Each corner is written in a session
of its own, so that no corner's delays enter another corner's model.

The extraction rules hold one RC corner, so ``htp.spef`` serves all three
timing corners. The netlist leaves out only the cells without a signal pin
(fill), and keeps the antenna diodes, so that it matches the SPEF.

3. Outline and pins
===================

The block is a rectangle of 1,823 x 1,216 um with its origin at the
south-west corner. The core, where every cell and macro sits, is inset to
x 20.16 to 1,802.88 and y 22.68 to 1,194.48 um. Each interface has one edge,
and the data flows from west to east.

The pins are listed below by edge. Each pin is a 0.2 um wide rectangle,
0.8 um long, that touches the die edge. Positions are pin centres in um,
and the ports are given in order from the first position to the last.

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
tracks. ``clk`` lies at x 869.76 on the south edge and ``ring_clk`` at
x 942.24 on the north edge. Every output leaves a flip-flop through a
buffer, and every input lands in a flip-flop, except ``dot_ready``, which
passes one gate to the egress output register.

4. Power
========

4.1 Supply pins
---------------

The block has one supply, VDD at 1.2 V, and its ground VSS. The SRAM
periphery and array supplies are joined to VDD inside the block. The supply
pins are the block's TopMetal1 straps, which run north to south over the
whole core. Nothing is drawn on TopMetal2.

The straps are listed below. They are 2.2 um wide, and straps of the two
nets alternate every 37.8 um.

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

The chip must place a via on every such crossing. A coarser chip
pitch or a different offset changes the block's drop, and the feed points
must then be written again by ``make -f flow/Makefile ir-sources``
(``IR_PAIR_PITCH`` sets the pair pitch) and the drop judged again.

The HTP sign-off limits allow a static drop of 3% per rail, counted from
these feed points. The chip's own drop to the feed points adds to the
block's, so the chip's share and the block's share of the drop must be
agreed before the chip is signed off. The block's drop has not been
measured yet.

5. Clocks
=========

The block has two clocks, asynchronous to each other. Scan shift runs both
at 40 ns. The clocks are listed below.

============  ===========  ============  ==========  ==================================
Clock         Functional   Scan shift    Pin         Domain
============  ===========  ============  ==========  ==================================
``clk``       9.708 ns     40 ns         south       pixel pipeline, registers, macros
``ring_clk``  20 ns        40 ns         north       ring node, ring side of the FIFOs
============  ===========  ============  ==========  ==================================

Each clock drives one balanced tree inside the block, with clock gates
whose test enable is ``scan_en``. Every path between the two domains passes
a synchronizer, so the chip may derive the clocks from unrelated sources.

The insertion delay and skew of each tree over all its register and macro
clock pins, from ``make clock-skew`` on the routed database of run r18
(extracted parasitics, derates removed), are listed below. The port
budgets of section 6 count from the mean arrival at the registers.

============  ======  ==========  ==========  ==========
Clock         Corner  Min (ns)    Max (ns)    Skew (ns)
============  ======  ==========  ==========  ==========
``clk``       slow    2.119       2.859       0.740
``clk``       typ     1.375       1.853       0.478
``clk``       fast    0.943       1.273       0.331
``ring_clk``  slow    0.950       1.055       0.105
``ring_clk``  typ     0.609       0.687       0.078
``ring_clk``  fast    0.413       0.469       0.056
============  ======  ==========  ==========  ==========

The ``clk`` macro clock pins arrive between 2.261 and 2.624 ns at the slow
corner. Run r18 routed with one detailed pass and still has routing
violations, so these figures can move.

6. Port timing
==============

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
``scan_mode`` are budgeted against both clocks. A minimum
of 0 lets an input change at the clock edge itself, and at an output it
means that the outside may ask for no hold time.

7. Resets
=========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously and released through
a two-stage synchronizer in their own domain, so the chip may drive them
from any source. Either domain may be reset alone. While the pixel domain is
in reset, ``rgb_ready`` and ``dot_valid`` are low. The sequence after the
release is given in the HTP specification, section 2.2.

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

The chains are listed below. A shift passes from ``scan_in[i]`` to
``scan_out[i]`` in exactly as many edges of the chain's clock as the chain
has registers, without inversion.

=========  ============  =========  ==================================
Chain      Clock         Registers  Ports
=========  ============  =========  ==================================
0 to 3     ``clk``       820        ``scan_in[i]``, ``scan_out[i]``
4 to 6     ``clk``       819        ``scan_in[i]``, ``scan_out[i]``
7          ``ring_clk``  482        ``scan_in[7]``, ``scan_out[7]``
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

9. Keep-outs
============

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip places no cell and routes no wire inside it on those layers.
TopMetal2 over the block is free for the chip's supply straps. The eight
lattice macros fill the west of the core above a 266 um band of cells, and
the error buffer sits in its north-east corner. Their places are given in
the HTP memory map, section 2, in core coordinates (core origin at x 20.16,
y 22.68 um of the die). Their halos lie inside the core and ask nothing of
the chip.

The abstract carries no antenna values, so the chip's router cannot judge
the antenna ratio of a net that joins a block pin. The chip must protect
every such net itself, for example with a diode beside each pin.

10. Six copies
==============

The six copies are instances of the same views. The abstract declares no
symmetry, and a mirrored copy would move its pixel and dot pins to the
opposite edges. Each copy has its own pixel
and dot ports, and all six share the register ring. The ``ring_out_*``
ports of one copy drive the ``ring_in_*`` ports of the next, and the host
closes the ring. An ENUM packet numbers the copies 0 to 5 in
ring order, and each copy forwards a packet with a delay of two ring
cycles (HTP interface specification, section 3).

The copies may share ``clk``, ``ring_clk`` and the scan controls. Whether
they share their reset ports is the chip's choice. Abutment of two copies
has not been checked for spacing across the shared edge, so the chip
should keep a gap between them until it has been.
