.. ----------------------------------------------------------------------------
.. spec.rst : HTP block specification
.. ----------------------------------------------------------------------------

==================================
HTP color-to-halftone pipeline
==================================

1. Description
==============

HTP turns 24-bit RGB pixels into four-ink, four-level dots for an inkjet
print bar. One block serves a 2,048-pixel segment of a B2-wide bar at
600 dpi, and six copies sit on the chip. Every pixel is mapped through
three input curves, a 16x16x16 CMYK lattice with tetrahedral interpolation
and four linearization curves. Two error-diffusion lanes then quantize each
ink for the two print rows of the 600x1200 dpi grid, so each pixel column
gives one 16-bit egress word.

The block is built on IHP SG13G2 as one flat level named ``htp`` and runs
at 103 MHz. It holds nine single-port SRAM macros: eight
``RM_IHPSG13_1P_512x32_c2_bm_bist`` for the lattice and one
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` for the error buffer. Configuration,
lattice load and readback travel on an 8-bit daisy-chained register ring
that links the six copies. Ports, packets and registers are given in the
HTP interface specification.

1.1 Targets
-----------

The targets below are the requirements' and are held by the sign-off
limits of the block.

=====================  ==========================================  ===========================
Item                   Target                                      Judged by
=====================  ==========================================  ===========================
Pixel clock ``clk``    9.708 ns (103 MHz), mode ``func``           sign-off timing
Ring clock             20 ns, asynchronous to ``clk``              sign-off timing, crossings
Scan shift             40 ns on both clocks, mode ``shift``        sign-off timing
Uncertainty            0.30 ns setup, 0.05 ns hold                 sign-off timing
Throughput             2,048-pixel line in at most 2,080 cycles,   bench figures
                       no ingress stall inside a line
Latency                at most 15 cycles, pixel in to lane-0 dots  bench figure
Static IR drop         3% per rail                                 sign-off
Signal layers          Metal1 to Metal5                            sign-off routing
Power grid             Metal5 and TopMetal1, TopMetal2 left free   sign-off routing
Outline                3:2 die, 56% starting utilization           floorplan script
=====================  ==========================================  ===========================

1.2 Size
--------

The plan estimated about 31,000 cells with an 8x8 matrix. The first
synthesis (run r02 in the run table) gives the counts below at every matrix
size, as logic cells with buffers and ties aside, which is how the sign-off
size check counts them.

===========  ===========  ============================
MATRIX_SIZE  Logic cells  Cell area, buffers in (um2)
===========  ===========  ============================
4            47,554       694,523
5            55,027       779,414
6            52,380       768,137
7            64,201       891,854
8            59,076       849,820
===========  ===========  ============================

Every size lies above the estimate, so ``MATRIX_SIZE`` is set to 4, the
nearest, and the planned size is corrected to about 47,600 cells. The
configuration registers account for most of the difference (about 4,000
flip-flops of knots, thresholds and offsets with their readback, 11,900
cells), and the IHP cells map the arithmetic into more, smaller cells than
the estimate assumed. Sizes 5 and 7 need modulo counters and uneven
multiplexers, so they come out larger than 6 and 8. Throughput and latency
do not depend on the size.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Two clocks exist, and they are asynchronous to each other.

============  ==========  =========  =====================================================
Clock         ``func``    ``shift``  Domain
============  ==========  =========  =====================================================
``clk``       9.708 ns    40 ns      pixel pipeline, configuration registers, all macros
``ring_clk``  20 ns       40 ns      ring node, ring side of the crossing FIFOs
============  ==========  =========  =====================================================

2.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain (``htp_reset_sync``). With ``scan_mode``
high the synchronizer is bypassed and the port drives the domain's reset
directly, so the tester controls it. Each domain also sees the other
domain's reset state, as the clear request of section 2.4.

A ``clk`` reset alone has these effects:

* The pipeline is emptied, carried errors and the previous line length are
  cleared, the in-flight count is cleared and every configuration register
  returns to its default.
* ``rgb_ready`` and ``dot_valid`` are low from the assertion, so no pixel
  or word is taken or offered while the logic behind the port is in reset.
  The release passes the synchronizer on the first two ``clk`` edges after
  it, ingress starts on the third, and ``rgb_ready`` rises on the fourth
  unless a macro access holds it low (section 4.3). A pixel offered across
  the release is therefore accepted on the fifth edge.
* The ring keeps forwarding. A request for the pixel domain that the ring
  node starts while it sees the ``clk`` reset is answered with the RESET
  status and has no effect. A READ during which the node sees the reset is
  answered with RESET, and every byte that it had not read before the reset
  reads 0x00, even when the reset has ended before that byte is reached.
  NODE_ID and RING_STATUS are read normally and add no RESET.
* The registers that drive macro pins (the macro port and write data of
  the configuration registers, the output registers of every curve and the
  whole error buffer) take a copy of the reset that passes two more ``clk``
  flip-flops. It asserts on the second ``clk`` edge after ``rst_n`` falls
  and releases two edges after the rest of the domain, so the macro pins
  change only at ``clk`` edges. An access in progress at the assertion,
  and a pending write of the error buffer, completes with the word and
  address it was given.

A ``ring_clk`` reset alone has these effects:

* ``ring_out_valid`` is low, forwarding stops and a half-received packet is
  dropped. The node identifier returns to its unassigned value.
* The release passes the synchronizer on the first two rising ``ring_clk``
  edges after it. A packet whose first byte is on the third edge or later
  is handled whole. A packet under way at the release, whose first byte came
  on the second edge or earlier, is dropped whole up to its end. It is
  neither parsed nor forwarded, and no identifier changes.
* The pixel pipeline keeps running with its configuration.

Both crossing FIFOs are cleared by a reset of either domain, through the
handshake of section 2.4, so a reset pulse of any length completes the
exchange and no request queued before the reset is executed after it.
Macro contents survive every reset.

2.3 Modes
---------

======  ====================================================================
Mode    Settings
======  ====================================================================
func    ``scan_en`` = 0, ``scan_mode`` = 0
shift   ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 40 ns, both reset
        ports held high by the tester and passed straight through, every
        clock gate open through its test enable, every macro's ``A_MEN``
        forced low by ``scan_mode``
======  ====================================================================

A ring WRITE into a macro that is made while ``scan_mode`` is high has no
effect, because ``A_MEN`` is held low.

2.4 Crossing between the domains
--------------------------------

Requests travel from ``ring_clk`` to ``clk`` and responses back through two
dual-clock FIFOs of eight entries with Gray-coded pointers
(``ring_bridge``). The synchronizers are: the two reset synchronizers, the
four FIFO pointer synchronizers, the clear requests and acknowledges of
both sides, and the pixel domain's idle flag.

One clear handshake serves both FIFOs, since they are always cleared
together. Each side has a clear request and a clear acknowledge, and each
crosses to the other side through a synchronizer.

1. A domain's reset clears its own side's pointers and sets its clear
   request at once. The request stays set after the reset ends, so a pulse
   shorter than the other clock's period is never missed. The request is
   also the domain's reset state as the other side sees it.
2. A side that sees the other side's request stops pushing and popping,
   clears its own pointers and raises its acknowledge.
3. The requesting side drops its request once it sees the acknowledge, and
   the acknowledging side drops its acknowledge once the request is low.
4. A side pops again only after the other side's acknowledge is low. A side
   may push as soon as its own request has been answered, so the packets
   that the node handles after a ring reset, from the third ring edge after
   the release on (section 2.2), run normally.

Every synchronized pointer passes one more register after its
synchronizer, so a pointer that jumps at a reset is never used before the
clear request that travels beside it. The FIFO slots have no reset, since
the reader may still pop a slot for up to two edges of its clock after the
writer's reset has asserted. The pointers and the handshake carry
validity.

3. Pixel pipeline
=================

3.1 Data flow and latency
-------------------------

The pipeline never stalls. Its stages are counted in ``clk`` edges from the
edge that accepts a pixel. The table is the latency budget.

====  =====================  ==============================================================
Edge  Stage                  Work
====  =====================  ==============================================================
0     ingress                pixel and markers captured in the port register
1     input curves           segment and fraction of ``v + v[7]``, knot pair selected
2     input curves           interpolation in eighths, three lattice coordinates
3     lattice address        index, fraction, tetrahedron order, four bank addresses; the
                             macros latch this edge
4     lattice capture        macro data through the lo/hi select into capture flops
5     vertex rotation        four words rotated by the index sum, three differences per ink
6     interpolation          twelve 9x5 products
7     interpolation          sums, rounding, four inks
8     linearization curves   segment, fraction and knot pair
9     linearization curves   interpolation
10    threshold, pre-add     matrix offsets, thresholds, ink plus carried error
11    lane 0                 four error-carry loops
13    lane 1                 four error-carry loops, two pixels behind lane 0
14    egress                 the word holding the pixel's lane-0 dots is accepted
====  =====================  ==============================================================

Lane 1 processes column x as soon as lane 0 has processed column x + 1,
or at once when x ends the line, because its value needs lane 0's 3/16
share of x + 1. On gap-free input that is the edge at which lane 0
processes x + 2, as the table shows. Of a line that is still open, every
column but the last has therefore left lane 1.

The pipeline latency L is therefore 14 cycles on gap-free input with
``dot_ready`` high, one less than the 15-cycle limit. A gap of g cycles
after a pixel can add up to g to its latency, because lane 1 and the delay
of lane 0's levels advance on lane 0's pixels.

3.2 Flow control
----------------

A pixel is in flight from the edge that accepts it until the edge that
accepts its egress word. Ingress keeps a count of pixels in flight, built
from registered accept and depart pulses, and two rules hold:

* Whenever more than L = 14 pixels were in flight after an edge,
  ``rgb_ready`` is low after the next edge.
* At most 16 pixels are ever in flight, so the 16-entry egress FIFO with
  its output register never overflows. The count can pass 14 only while
  ``dot_ready`` is low, because ``rgb_ready`` is decided one edge ahead.

With ``dot_ready`` high and an empty FIFO, 14 pixels are in flight after
each edge and one pixel is accepted per cycle. After a stall at the dot
port, the second rule makes ingress pause until the queued words have left,
so every pixel accepted once the queue is empty has a latency of at most 15
cycles, and 14 on gap-free input. A plain credit limit at the FIFO depth
would instead let a queue of a few words persist for the rest of the page
and add its length to every later pixel's latency.

After a line of odd length, the error buffer needs one extra port slot
(section 4.2). Ingress provides it by holding the next line's first pixel
for one cycle in its skid register, so ``rgb_ready`` is low for one cycle.
Lines of even length cause no stall.

3.3 Markers
-----------

A line begins with the pixel that carries ``rgb_sol`` and ends with the one
that carries ``rgb_eol``. ``rgb_sop`` is read only with ``rgb_sol`` and
starts a page. Lines hold 16 to 2,048 pixels. Marker faults are handled as
follows, and each sets the sticky MARKER bit of PIXEL_STATUS.

* A pixel with ``rgb_sol`` inside an open line continues that line, and its
  ``rgb_sol`` and ``rgb_sop`` are ignored.
* A pixel without ``rgb_sol`` while no line is open starts a line (not a
  page).
* The 2,048th pixel of a line ends the line whether or not it carries
  ``rgb_eol``.

A line of fewer than 16 pixels is processed normally, but its length is
recorded as zero, so the next line reads zero carried errors. The egress
markers follow the lines as ingress has rebuilt them: a word carries
``dot_sol`` where its pixel started a line, with or without ``rgb_sol``, and
``dot_eol`` where the line ended, including a forced end. An ignored
``rgb_sol`` or ``rgb_sop`` does not come out.

3.4 Curves
----------

A curve has 33 knots K[0] to K[32] of 8 bits. For an input v of 8 bits:

.. code-block:: text

   u = v + v[7]                       0 to 256
   s = u >> 3                         0 to 32
   f = u & 7                          0 to 7
   y = (K[s] * (8 - f) + K[s + 1] * f + 4) >> 3

K[33] is taken as K[32]; it is never weighted, since s = 32 only with
f = 0. Input 255 lands exactly on knot 32. Input curves R, G and B give the
lattice coordinates, and the linearization curves C, M, Y and K give the
inks fed to error diffusion.

3.5 Lattice and tetrahedral interpolation
-----------------------------------------

Each lattice coordinate c is first limited to 240, then split:

.. code-block:: text

   c' = min(c, 240)
   n  = c'[7:4],  t = c'[3:0]          node index and fraction
   if n = 15: n = 14, t = 16           fractions are 5 bits, 0 to 16

The coordinates give (i, j, k) and fractions (tr, tg, tb). The axes are
ordered by falling fraction, and ties keep the order R, G, B, which gives
axes a, b, c with fractions fa >= fb >= fc. The four vertices are

.. code-block:: text

   V0 = (i, j, k)
   V1 = V0 + unit(a)
   V2 = V1 + unit(b)
   V3 = V2 + unit(c) = (i + 1, j + 1, k + 1)

and each ink is

.. code-block:: text

   out = V0 + ((fa * (V1 - V0) + fb * (V2 - V1) + fc * (V3 - V2) + 8) >> 4)

with arithmetic shift (floor). The result always lies within 0 to 255.

Node (i, j, k) lives in bank (i + j + k) mod 4 at bank address
{i, j, k[3:2]}. With s = i + j + k, vertex n lies in bank (s + n) mod 4, so
one read of all four banks returns the whole tetrahedron, and bank b holds
vertex (b - s) mod 4. A lattice word holds C, M, Y and K of one node in
bytes 0 to 3.

3.6 Thresholds
--------------

Each ink has thresholds T1, T2 and T3, level values L1, L2 and L3 (L0 is
0), a 4-bit edge gain G and an N x N matrix of 6-bit offsets, where N is the
``MATRIX_SIZE`` parameter (4 to 8). For the linearized ink x (x_in of
section 3.7, before carried errors) at column ``col`` and output row
``row``:

.. code-block:: text

   mc = (col + COL_PHASE) mod N        by a counter started at COL_PHASE
   mr = (row + ROW_PHASE) mod N        by a counter started at ROW_PHASE
   tk = Tk + offset[mr][mc] - 32 - ((G * x) >> 4),   k = 1, 2, 3

The column counter starts at COL_PHASE at each line start and the row
counter at ROW_PHASE at each page start. Lane 0 of line y of a page prints
output row 2y and lane 1 row 2y + 1. After a reset the row counter is 0,
and lines count from the reset until the first page start. Phase registers never hold N or more
(interface section 4).

3.7 Error diffusion
-------------------

Errors use Floyd-Steinberg weights: 7/16 to the next column in the same
row, and 3/16, 5/16 and 1/16 to the previous, same and next column of the
row below. Lane 0 (row 2y) passes its shares to lane 1 (row 2y + 1), and
lane 1 passes its shares through the error buffer to lane 0 of the next
line.

For a value v (signed, 10 bits) and its thresholds:

.. code-block:: text

   level = 3 if v >= t3, else 2 if v >= t2, else 1 if v >= t1, else 0
   e10   = v - L[level]
   e     = e10 saturated to -128 .. 127
   w7    = (7 * e + 8) >> 4
   w3    = (3 * e + 8) >> 4
   w5    = (5 * e + 8) >> 4
   w1    = e - w7 - w3 - w5

The shares are rounded to nearest, and the 1/16 share takes the remainder,
so the four shares always sum to e and no error is lost. This matters most
for light tones: a flat ink of 2 with T1 = 43 and L1 = 85 keeps adding its
error until a small drop prints, about once in 42 pixels in steady state,
where truncated shares would print nothing at all.

With N the line length and all shares outside 0 to N-1 taken as zero, the
values for column x of line y are

.. code-block:: text

   lane 0:  v0(x) = x_in(x) + E(x) + w7_0(x - 1)
   lane 1:  v1(x) = x_in(x) + w3_0(x + 1) + w5_0(x) + w1_0(x - 1) + w7_1(x - 1)
   buffer:  S(x)  = w3_1(x + 1) + w5_1(x) + w1_1(x - 1)

where x_in is the linearized ink. E(x) is S(x) of the previous line, or
zero when line y starts a page, when x is not less than the previous line's
recorded length, or when no line has ended since the reset. The shares lie
within -56 to 56 (w7), -24 to 24 (w3), -40 to 40 (w5) and -9 to 8 (w1), so
S lies within -73 to 72 and is stored in 8 bits without saturation. The
values v lie within -129 to 383, the thresholds within -271 to 286 and e10
within -384 to 383, so 10 signed bits hold each of them.

3.8 Egress word
---------------

One egress word carries one pixel column. Bits [7:0] hold lane 0 and bits
[15:8] lane 1, each with C, M, Y and K in ascending 2-bit fields (C in
[1:0]). Level 0 is no drop and 3 the largest. ``dot_sol``, ``dot_eol`` and
``dot_sop`` mark the words of the first and last column of a line and the
first column of a page.

4. Memories
===========

4.1 Lattice banks
-----------------

The 16x16x16 lattice of 32-bit nodes (16 KiB) sits in four logical banks of
1,024 words. Each bank is split by address over two 512x32 macros, so only
the macro that holds the wanted vertex is enabled, four of eight per pixel.
The 512x32 shape reads 0.75 ns faster than 1024x16 at the slow corner
(6.45 ns against 7.19 ns), which leaves room for the lo/hi select before the
capture flops. The instance names, address split and places are in the HTP
memory map.

4.2 Error buffer
----------------

The error buffer holds the lane-1 sums S of one line, two columns per
64-bit word: column 2w in bytes 0 to 3 and column 2w + 1 in bytes 4 to 7,
each with C, M, Y and K in ascending bytes. Its single port alternates a
read slot and a write slot. Lane 0's read-ahead fetches a word before it is
needed, and lane 1's write-behind assembles two columns before it writes and
flushes a half-filled word at a line end, with zero in its unused half. A two-word queue on each side
absorbs pixel gaps and the turnaround between lines. A line of N pixels
needs 2 x ceil(N/2) slots, which the idle cycle after an odd line supplies.

4.3 Ring access to the macros
-----------------------------

The ring reaches the macros only while the pixel domain is idle: no line is
open, no pixel is in flight and the error buffer has no pending write. The
idle flag crosses to the ring side through a synchronizer, so the ring node
answers BUSY at once when it sees the pipeline busy. A request that passes
this test is checked again in the ``clk`` domain, in this order:

1. ``rgb_ready`` is driven low.
2. After one full cycle with ``rgb_ready`` low, the idle condition is read
   again. A pixel accepted on the same edge that the request was taken is
   in the skid register or the pipeline by then, so it is seen.
3. If idle, the access is made and ``rgb_ready`` stays low until it ends.
   Otherwise the request is answered BUSY and has no effect.

The error buffer's read-ahead and write-behind keep running through steps
1 and 2, and the error buffer gives its port to the ring only from the
access to the end of the claim. A request refused in step 3 therefore
leaves a line in flight untouched.

Each macro word of a burst passes these steps anew, so a page that starts
in the middle of a burst wins. Later words are answered BUSY while the
pixel domain is busy, and are written once it is idle again.
A READ arrives as one request per byte. The bytes of one word that are
already queued when the word's access ends are read under the same claim,
so a pixel waiting at ingress cannot split a word. The bytes of a word that
was refused are answered BUSY without a new claim. A byte answered BUSY
reads 0x00.

5. Units
========

Every unit is one SystemVerilog file, and the wrappers hide every kit cell.

=====================  ==============================================================
Unit                   Contents
=====================  ==============================================================
htp                    top, reset synchronizers, in-flight count, unit wiring
ingress                port register, skid register, marker checks, odd-line bubble
tone_curve             one 33-knot curve, two stages; three at input, four at output
lattice_address        index, fraction, order, bank rotation of the addresses
lattice_banks          eight macros, ring access mux, lo/hi select, capture flops
tetra_interp           vertex rotation, differences, twelve multipliers, sums
threshold_matrix       offsets by column and row phase, thresholds for both lanes
ed_lane                one lane of four error-carry loops (used twice)
error_buffer           read-ahead, write-behind, slot scheduler, ring access mux
egress                 lane alignment, 16-entry FIFO, port registers
ring_node              packet decode, forwarding, enumeration, ring registers
ring_bridge            two crossing FIFOs and their clear handshake
config_regs            configuration registers, readback, macro access sequencer
htp_sram_512x32        lattice macro wrapper
htp_sram_1024x64       error buffer macro wrapper
htp_clock_gate         ``sg13g2_slgcp_1`` wrapper, test enable on ``scan_en``
htp_sync               two-stage synchronizer
htp_reset_sync         reset synchronizer with scan bypass
=====================  ==============================================================

5.1 Unit connections
--------------------

Every unit in the ``clk`` domain takes ``clk``, the synchronized ``rst_n``
(the copy of section 2.2 where a register drives a macro pin) and
``scan_en`` (test enable of its clock gates). Buses between units use
the names and layouts below, and every signal is driven from a flip-flop
unless the table says otherwise.

======================  =============  =================================================================================
Signal                  Driven by      Meaning
======================  =============  =================================================================================
``admit``               htp            in-flight rule of section 3.2 allows ``rgb_ready`` next
``accepted``            ingress        a pixel was accepted at the previous edge
``departed``            egress         a word was accepted at the previous edge
``line_open``           ingress        a line is open at ingress
``ingress_empty``       ingress        port and skid registers hold no pixel
``marker_error``        ingress        pulse, one marker fault (section 3.3)
``ink_valid``           tone_curve     stage-9 pixel valid, with ``ink_sol``, ``ink_eol``, ``ink_sop``
``ink_value[31:0]``     tone_curve     linearized inks, C in [7:0] to K in [31:24]
``ebuf_idle``           error_buffer   no write-behind pending and lane 1 empty
``pipe_idle``           htp            no line open, ingress empty, ``ebuf_idle`` and no pixel in flight (combinational)
``macro_claim``         config_regs    a ring request claims the macros, ingress holds ``rgb_ready`` low
``macro_owned``         config_regs    from the access to the end of the claim, the error buffer gives its port to the ring
``lattice_access``      config_regs    one-cycle request, the macro latches at the edge that ends the cycle
``lattice_write``       config_regs    write, else read
``lattice_node[11:0]``  config_regs    node i in [11:8], j in [7:4], k in [3:0]
``lattice_write_data``  config_regs    32-bit word
``lattice_read_data``   lattice_banks  word of the accessed node, from the capture flops through the bank select, valid
                                       from the edge after the access edge until the next access or pixel read
``ebuf_access``         config_regs    as ``lattice_access``, for the error buffer
``ebuf_write``          config_regs    write, else read
``ebuf_word[9:0]``      config_regs    error buffer word
``ebuf_write_data``     config_regs    64-bit word
``ebuf_read_data``      error_buffer   64-bit word, as ``lattice_read_data``
``input_knots``         config_regs    3 x 33 x 8 bits, curve c knot k at [(c*33 + k)*8 +: 8]
``output_knots``        config_regs    4 x 33 x 8 bits, ink n knot k at [(n*33 + k)*8 +: 8]
``thresholds``          config_regs    4 x 3 x 8 bits, ink n, T(m+1) at [(n*3 + m)*8 +: 8]
``levels``              config_regs    4 x 3 x 8 bits, ink n, L(m+1) at [(n*3 + m)*8 +: 8]
``gains``               config_regs    4 x 4 bits, ink n at [n*4 +: 4]
``offsets``             config_regs    4 x N x N x 6 bits, ink n, row r, column c at [((n*N + r)*N + c)*6 +: 6]
``col_phase``           config_regs    3 bits
``row_phase``           config_regs    3 bits
======================  =============  =================================================================================

6. Floorplan
============

6.1 Outline and utilization
---------------------------

Utilization is the standard-cell area of the synthesized netlist (before
scan, clock tree and repair) over the core area left after the macro
footprints, with halos counted as free area. The die is a 3:2 rectangle with
a core inset of 20 um on every side. The macros cover 0.902 mm2:

.. code-block:: text

   eight 512x32    8 x 416.64 x 191.34  = 637,759 um2
   one 1024x64         784.48 x 336.46  = 263,947 um2

At ``MATRIX_SIZE`` 4 the synthesized cells cover 668,528 um2 once the
synthesis buffers are removed (run r05), so 56% needs 1,193,800 um2 of free
core and a core of about 2,095,500 um2. A die of 1,823 x 1,216 um gives a
core that the row grid (0.48 x 3.78 um) snaps to 1,782.72 x 1,171.80 um:

.. code-block:: text

   core            1,782.72 x 1,171.80  = 2,088,991 um2
   free core       2,088,991 - 901,706  = 1,187,285 um2
   utilization     668,528 / 1,187,285  = 56.3%

The lattice block (843.3 x 912.9 um) and the south-west band (258.9 um)
fill the core's height, and the error buffer (784.5 um) fits beside the
lattice block with a 155 um gap.

6.2 Regions
-----------

The floorplan follows the data from west to east. Coordinates are in um in
the core, with the origin at its south-west corner. The lattice block sits
flush with the core's north and west edges and the error buffer in its
north-east corner, so that every region of cells reaches every other one
without crossing a macro, where only Metal5 is free. The regions are listed
below.

===============  ======================================  =======================================================
Region           Place                                   Contents
===============  ======================================  =======================================================
Lattice block    x 0 to 843.3, y 258.9 to 1,171.8        four rows of two macros 10 um apart, two 70 um channels
Pin channels     inside the lattice block                lo/hi select, capture flops, address and data fan-out
South-west band  x 0 to 853.3, y 0 to 249.3              ingress, input curves, output curves, registers
Error buffer     x 998.2 to 1,782.7, y 835.3 to 1,171.8  R0, pins face south onto the lanes
East region      x 853.3 to 1,782.7, y 0 to 1,171.8      rotation and multipliers, matrix, lanes, egress, ring
===============  ======================================  =======================================================

The lattice rows from north to south are b0/b1 lo (R0, pins down),
channel 1, b0/b1 hi (MX, pins up), b2/b3 lo (R0, pins down), channel 2 and
b2/b3 hi (MX, pins up). Two macros and their gap are 843.28 um wide, and
four rows with two channels and the gap between the middle rows are
912.92 um tall. Every pair of facing macro edges stands apart: 10 um
between the two columns and 7.56 um between the b0/b1 hi and b2/b3 lo
rows, whose back edges face each other. With the rows abutting, the kit's
back-end deck found 1,297 M2.b markers where the Metal2 shapes of the two
SRAM layouts stood 0.05 um apart (record r26). The gap is two row heights,
so that no placement row survives between the 2.5 um row cuts on either
side, and it holds the SRAM's NWell, which reaches 0.225 um past the
macro's edge, 7.1 um from its neighbour's. No net needs the gap, because
it is closed at the core's west edge. The floorplan check holds every pair
of macros to at least 7.56 um. Channel 1 opens into the
gap between the lattice block and the error buffer, where the ring pins
and the ring node sit, and channel 2 opens into the east region. Each
region's starting density must stay at 65% or less while the whole stays
at 56%. The placer is given no fences, and the floorplan script reports
each region's density after global placement. Every net of a pin channel
leaves it through its east mouth, so the 95 um of cells east of each mouth,
30 um beyond the channel on either side, are held to 60% (record r33).
Macro halos are set by the
floorplan script: 10 um at the sides and none along a pin edge, because
the platform's default of 40 um would fill a 70 um channel. Rows that end
within 2.5 um of a macro edge are cut, pin edges included, because a cell's
NWell there leaves less PWell than rule NW.b1 asks against the SRAM's own
NWell. The first row below a pin edge then lies 3.4 to 6.2 um from it.

An earlier floorplan put the error buffer in the south-east corner. The
south-west band then reached the rest of the block only through the 145 um
gap between the two macros, and the lattice rows were crossed by nets that
could not pass round them. Its global route overflowed by 11,680 (run r07),
and the present one routes globally with no overflow (run r09).

6.3 Pins
--------

The ports sit on the edges below.

=========================  =====  ===============
Interface                  Edge   Span (core)
=========================  =====  ===============
Pixel ingress ``rgb_``     west   y 20 to 190
Dot egress ``dot_``        east   y 420 to 620
Register ring ``ring_``    north  x 865 to 985
Clock, reset, scan         south  x 100 to 850
=========================  =====  ===============

No pin lands against a macro.

7. Power grid
=============

Metal1 follow-pin rails are tied by via stacks to TopMetal1 straps that run
north to south and are also the block's power pins. The chip's TopMetal2
straps cross them. Metal5 straps run east to west over every macro to cross
its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and join TopMetal1.
Nothing is drawn on TopMetal2. Signals route on Metal2 to Metal5.

8. Clock tree, scan and clock gating
====================================

8.1 Clock tree
--------------

``clk`` enters on the south edge at x 850 and ``ring_clk`` on the north edge
at x 922. Clock gates (``sg13g2_slgcp_1`` behind ``htp_clock_gate``, test
enable on ``scan_en``) gate every register group written by the ring and
every pipeline stage by its valid bit. The sinks of each clock are listed
below (run r32's database).

==========  ==========================  ==========================  ===========
Clock       Registers behind a gate     Registers on no gate        SRAM pins
==========  ==========================  ==========================  ===========
clk         5,236 behind 88 gates       501                         9
ring_clk    200 behind 8 gates          282                         none
==========  ==========================  ==========================  ===========

The tree is designed by the clock tree script of the flow, which finds the
ports, gates, registers and macros by query and derives the areas from the
lattice macros: pin channel 1, pin channel 2 and the open core round them.
A pin channel joins the rest only round the lattice block's east end. The
script builds every level of both trees, so the stage's tree builder is not
run.

The tree is balanced by its structure. Every clock pin hangs four stages
below the input of its unit, and the units are the loads of a tree of equal
depth from the root. A unit is a clock gate with its registers, or, for
registers on no gate and the SRAM clock pins, a ``sg13g2_buf_2`` that
stands in for a gate (its twin). The levels are listed below from the sinks
up.

=================  ==========================================================
Level              Structure
=================  ==========================================================
Leaves             at most 8 clock pins within 150 um, driven from their
                   middle. Each SRAM clock pin has a leaf of its own, 5 um
                   out from its pin edge
First level        at most 8 leaves within 300 um, driven from their middle
Unit driver        one buffer beside the gate, or beside its twin, for all
                   first-level drivers of the unit
Gates              each gate at the middle of the largest part of its
                   registers, held there. A gate whose registers lie in
                   several areas sits at a part's middle, or east of the
                   lattice block at a part's height, wherever its farthest
                   part is nearest, and feeds the other parts round the
                   lattice block
Free units         the first-level drivers of the free registers and SRAM
                   pins of one area, at most 8 within 600 um, behind a unit
                   driver and a twin
Channel trees      the units of a pin channel, clustered as the open tree up
                   to one driver, fed from a ``sg13g2_buf_8`` at the
                   channel's mouth east of the lattice block
Open tree          the units of the open core and the two mouths, clustered
                   bottom up, at most 8 loads a driver within a span of
                   600 um that doubles at each level, to one root at the
                   middle of the load. A branch point with more stages below
                   it than the shallowest joins one level higher for each
                   stage more, at most three
Trunk and feeds    ``sg13g2_buf_8`` repeaters from the port to the root,
                   along each channel feed, and on any load more than
                   600 um from its driver, at most 600 um apart
=================  ==========================================================

Each driver of a level is the smallest of ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16`` whose estimated load stays within
0.100, 0.200 or 0.400 pF. At those loads the Liberty gives an output
transition of about 0.11 ns at the typical corner and 0.17 ns at the slow
corner (``sg13g2_buf_4`` at 0.0936 pF, 0.107 and 0.165 ns), below the
clock slew limit of 0.15 ns at typical. The load is the Liberty's pin
capacitance of the loads plus 0.19 fF/um over 0.6 of the rectilinear star
from the driver, the share that a Steiner tree of 8 loads takes.

Clock nets are routed on Metal4 and Metal5, whose resistance (0.63 and
0.68 ohm/um) is a quarter of Metal2's. Wire delay hardly changes from
corner to corner, while a cell's delay at the fast corner is about 0.4 of
its delay at the slow one, so a branch whose wire differs from its
neighbours' cannot be balanced at both corners by cells. The
low-resistance layers keep that share small. A rule of double width and
spacing on the two layers was tried on the nets above the leaves and
withdrawn: the incremental global routes of antenna repair and of the ECO
rounds took it off net by net, and then stopped with a heap underflow
(GRT-0183, run r40) or ran for over 25 minutes (record r40). Keeping the
clock nets' routed wires through the ECO rounds was tried too, and left
some of the kept wires open at a load pin (record r40), so each ECO round
routes every net again.

Pads of ``sg13g2_buf_2`` (0.103 ns at the slow corner, 0.045 ns at the fast
corner) balance what the structure leaves. At every buffer and gate of the
tree, bottom up, each load gets the number of pads that leaves the smaller
of its two lags behind the latest load, each lag taken over its corner's
budget of section 8.2. Antenna diodes on a clock net are not loads for
this (record r37). The pads are added in three steps, each on better
parasitics than the last:

* the clock tree step, on placement parasitics, in up to five rounds placed
  legally one after another
* the global route stage, on global-route parasitics before its first
  repair, in up to five rounds, each routed incrementally
* each ECO round, on the extraction of the routed block before its repair,
  in two passes
* the patch step, on the extraction of the routed block, where pads are
  also taken out and only the changed nets are routed again (section 9.2)

A later round or pass pads towards its step's first target at most, so that
a branch that overshot pulls no other up. A load may be padded past the
latest load at one corner to close its lag at the other, except in the
second ECO round, which only pulls early loads up (record r38).

Run r43's figures (commit 64b328d, the first run of this tree through
sign-off) against release 1.2's (run r39) are listed below. The flow's
readings are derated, at slow / fast, on global-route parasitics after that
stage's pads. The routed and final skews and the final mean arrivals are
the clock-skew script's and sign-off's, derates removed, at slow / typical
/ fast. The tree cells are ``scripts/clock_cells.tcl``'s, clock gates
apart.

==============================  =========================  =========================
Figure                          Run r39                    Run r43
==============================  =========================  =========================
Tree cells, tree step           2,801 (44,613 um2)         1,766 (24,522 um2)
Tree cells, global route        2,946 (45,928 um2)         1,941 (26,109 um2)
Tree cells, final               3,292 (49,067 um2)         2,526 (31,416 um2)
Pads, final                     946                        1,162
clk skew, global route (flow)   0.225 / 0.088 ns           0.374 / 0.206 ns
clk mean, global route (flow)   3.343 / 1.284 ns           2.882 / 1.099 ns
clk skew, routed                not read                   0.438 / 0.356 / 0.307 ns
clk skew, final                 0.355 / 0.234 / 0.166 ns   0.554 / 0.423 / 0.325 ns
clk mean arrival, final         3.608 / 2.215 / 1.448 ns   3.520 / 2.177 / 1.425 ns
ring_clk skew, final            0.193 / 0.118 / 0.076 ns   0.151 / 0.081 / 0.048 ns
Clock power, workload           7.01 mW                    5.31 mW
==============================  =========================  =========================

The structure cuts the tree cells at the tree step by 37% and their area by
45%, and the mean arrival at global route falls by 0.46 ns at slow. The
spread at global route is wider than release 1.2's, where trial t40 with
the clock rule on the upper nets read 0.266 / 0.105 ns on the same
placement (record r40), so the rule's halved resistance, now withdrawn,
carried much of the balance. The spread is over the budget of section 8.2
at every corner once routed. Each ECO round pads on the routed extraction
and then routes every clock net again, which moves the arrivals it padded
to: the second round read the first round's result at 0.705 ns (derated,
slow) where the first had left it at 0.299 ns on its estimates, and it
added 305 pads more (record r43). The final tree keeps 23% fewer cells and
36% less area than release 1.2's and draws 1.7 mW less clock power, but
its pads are almost half its cells, its mean arrival is only 0.09 ns
shorter, and ``clk`` spreads wider than release 1.2's at every corner.
Run r44 (commit 8844b06), release 1.3's closing run, remade only the patch
step onward on run r43's build and kept its tree: ``clk`` spreads over
0.567 / 0.431 / 0.330 ns with a mean arrival of 3.521 / 2.177 / 1.425 ns,
and the clock network draws 5.32 mW (record r43, section 5).

The ECO rounds' pads did not hold the balance, because each round routes
every clock net again after padding. The patch step keeps every route that
it does not change, so it balances ``clk`` there once more, both ways: it
takes pads out of the late subtrees as well as adding them in front of the
early ones (section 9.2). On run r44's ECO database (trial t45) two rounds
took ``clk`` from 0.658 to 0.230 ns of spread in the flow's derated
reading at slow, with 99 pads added and 63 taken out, and the clock-skew
script read 0.207 / 0.114 / 0.102 ns on the final database, within the
budget of section 8.2 at every corner (record r45).

The ECO stage on the routed block repairs the tree's last slow pins, SRAM
clock pins included. A ``sg13g2_buf_4`` leaf whose sinks see 0.2 ns or more
of clock slew at the slow corner becomes a ``sg13g2_buf_8``, and a register
more than 300 um from its leaf gets its own ``sg13g2_buf_4`` 20 um from the
register, towards the leaf, so that the buffer stays on the register's side
of any macro in between (design review, findings R29 and R30). The slow
corner's 0.2 ns stands for the typical corner's 150 ps limit (finding R31).

8.2 Skew budget
---------------

The budget is the spread of latest clock arrivals over all registers and
macro clock pins of one clock, as the clock-skew report measures it. It
follows from the placed design's margins with ideal clocks (run r19,
placement parasitics, ``func`` mode), read as the endpoints that a given
skew would make fail. At the fast corner the tree's delays are 0.45 of those
at the slow corner (run r18), and the hold column takes that share of the
skew.

==============  ================  ===============  ==============
Skew, slow      Skew, fast        Setup endpoints  Hold endpoints
==============  ================  ===============  ==============
0.1 ns          0.045 ns          49               13
0.2 ns          0.090 ns          71               75
0.3 ns          0.135 ns          83               138
0.4 ns          0.180 ns          93               1,971
0.5 ns          0.225 ns          107              5,876
==============  ================  ===============  ==============

Past 0.135 ns at the fast corner the scan links between neighbouring
registers, which have no logic between them, fail hold by the thousand. The
budget is therefore 0.300 ns at the slow corner, 0.200 ns at the typical
corner and 0.135 ns at the fast corner, which keeps the repair to about 80
setup and 140 hold endpoints. The clock-budget check holds every clock to
it, and ``signoff`` holds the registers on port paths to its own limit.

8.3 Scan chains
---------------

Every flop is scanned in eight chains: chains 0 to 6 on ``clk`` and
chain 7 on ``ring_clk``. No chain crosses a domain, and none ends on a
synchronizer's first stage.

The chains are first stitched on the repaired placement, before the clock
tree is built. The ``clk`` registers are cut into seven strips of equal
count from west to east, chain 0 nearest the scan ports, and chain 7 takes
every ``ring_clk`` register. Each chain climbs north through the west half
of its strip in rows and returns south through the east half, so that it
starts and ends near the south edge. Once the tree is built and padded, each
chain is reordered along it: its registers keep their chain, its first and
last registers stay, and the rest follow the tree branch by branch, nearest
first, down to the leaf, so that most links join two registers on one leaf
and need no hold buffer. On run r39's tree the reorder raised the links on
one leaf from 2,064 to 5,075, cut the scan data pins under 0.10 ns of hold
slack from 337 to 10, and lengthened the links from 169 to 221 mm. The
lengths are listed below.

=======  ============  =========
Chain    Clock         Registers
=======  ============  =========
0 to 3   ``clk``       820
4 to 6   ``clk``       819
7        ``ring_clk``  482
=======  ============  =========

``scan_in[i]`` drives the scan data input of its chain's first register,
and the last register drives ``scan_out[i]`` through a buffer placed beside
it. ``scan_en`` reaches the scan enables through a tree of its own for each
chain, with at most 8 loads a buffer. A shift passes from ``scan_in[i]`` to
``scan_out[i]`` in exactly as many ``clk`` or ``ring_clk`` edges as the chain
has registers, with no inversion. Every register and macro clock pin hangs
on the clock tree.

9. Timing closure
=================

9.1 Repair margins
------------------

Repair aims past zero slack, because each later step moves the timing that
it repaired against. The margins and their reasons are listed below.

=====================  ========  ========  ==================================================
Step                   Setup     Hold      Reason
=====================  ========  ========  ==================================================
Placement to global    0.05 ns   0.05 ns   extraction and the other corners keep some
route                                      slack
ECO stage              0.3 ns    0.1 ns    the block is routed again after the repair, and
                                           unchanged nets then change load
=====================  ========  ========  ==================================================

The ECO stage's margins come from the spread between its repaired reading
and its reading once the block is routed again, measured on the first
round, which starts furthest from closure. The figures are listed below
(ns, the flow's merged constraints, worst endpoint).

=====  ===================  ===================  ===================  ===================
Run    Setup repaired       Setup routed         Hold repaired        Hold routed
=====  ===================  ===================  ===================  ===================
r34    +0.330               -0.043               +0.100               +0.042
r38    +0.308               -0.063               +0.100               +0.046
=====  ===================  ===================  ===================  ===================

Setup loses 0.37 ns in each, more than the margin of 0.3 ns, so the first
round cannot close setup alone and the second round repairs the rest from
a smaller start. Hold loses 0.054 to 0.058 ns, which the margin of 0.1 ns
covers. A larger setup margin was not tried. The flow reads setup within
0.024 ns of sign-off at the worst endpoint at slow, and hold at fast 0.027
ns kinder than sign-off (record r34, section 5), which the hold margin also
covers.

Each ECO round extracts the routed block in a session of its own before
its repair, then removes every wire and routes the block again from the
guides. A round that kept the wires of its unchanged clock nets, or of
every unchanged net (as record r31 tried), routed to 0 violations on the
designed tree, but extraction then found 8 and 2 nets whose kept wires no
longer reached every load pin (record r40).

The ECO stage also repairs slew and capacitance with 10% in hand, since
the nets that it changes are timed on placement estimates until they are
routed. A constant that synthesis leaves across a unit's edge, such as
``col_phase[2]`` at the 4x4 matrix size, is driven from tie cells with at
most 8 loads each, because timing treats it as a constant and
``repair_design`` leaves its slew alone.

Every stage of the flow, synthesis included, times the standard cells with
the ORFS platform's Liberty, the views that sign-off reads. Until run r32
the flow read the PDK's revision, which gives each input pin a
capacitance range, and on the final layout of run r28 its setup slack lay
0.075 ns below sign-off's on average and up to 0.37 ns below it (record of
the ECO stage's reading, run r28). The flow reads both SRAMs from the
kit's view. Sign-off takes the 1024x64 SRAM's Liberty from the platform,
whose copy differs from the kit's in one line, the capacitance limit of the
``A_DOUT`` bus (``0.064`` in the kit's, ``"6.4e-14"`` in the platform's). The flow's and sign-off's slack on the
closing database are compared in record r33.

9.2 Patch step
--------------

Routing the whole block again in the ECO stage's second round can push a
long net over its slew limit after that round's repair has passed it (run
r28: ``u_lattice_banks/_643_`` at 2.921 ns against 2.507). The patch step
reads the second round's extraction of its own database. A driver over its
slew or capacitance limit gets a ``sg13g2_buf_8`` beside it for all its
loads, and an input over its limit whose driver was not buffered gets a
``sg13g2_buf_4`` beside it. Only new and resized cells may move, and only
the nets of new, resized or moved cells are routed again. The step extracts nothing before
the edit. On run r28's database, an extraction ahead of the same edit left
wires that the router refused as non-orthogonal (DRT-1010), and run r25's
sign-off found the router's patches missing from a database written after
an extraction. Without it, the router met 20 violations in its first pass
and none after the second (record r30).

A buffer on a slow driver shortens the paths behind it, so the step
repairs hold after its edit with the flow's hold margin of 0.05 ns. The
nets that it makes or changes are timed on placement estimates and the rest
on the extraction. In run r38, before that repair, the buffer on
``u_config_regs/lattice_write_data[30]`` left the lattice SRAMs' ``A_DIN[30]``
at -0.303 ns of hold at slow in sign-off, where the SRAMs ask for 0.86 ns.
On that database the step now inserts 17 hold buffers and reads +0.053 ns
after routing (record r38).

The second round's own reading can also miss setup once routed, because
that round times the nets it changes on placement estimates and then routes
every net again, clock nets and their new pads included. In run r43 it
repaired to +0.304 ns and sign-off read -0.490 ns at slow, on 21 endpoints
behind ``u_curve_yellow/fanout1917``, a ``sg13g2_buf_2`` whose 8 loads span
520 um (record r43). The patch step therefore also repairs setup where its
reading of the routed extraction is below zero, to +0.1 ns
(``PATCH_SETUP_SLACK_MARGIN``), without buffer removal, before its hold
repair. The nets it changes are again timed on estimates until they are
routed, so a round that changed anything is followed by another on its own
extraction, up to three rounds, and the last one fills the block. On run
r43's database the first round repaired to +0.110 ns and read -0.287 ns
routed (a changed cell on a 757 um net), and the second read +0.039 ns
(record r43, section 4).

The ECO rounds' last pads are placed and timed on placement estimates and
then routed with every other net, so the tree's final spread is the
reroute's rather than the balance's (run r43: 0.299 ns of ``clk`` spread as
the first round padded, 0.705 ns once routed, derated at slow). Before its
repair, each patch round therefore balances ``clk`` on the extraction that
it reads, and routes only the nets that it changes. The tree as the
timer reads it, the latest arrival at each clock input at slow and the
earliest at fast, goes to ``flow/clock_balance.py``. Going down from the
root, each chain of pads between two designed nodes of the tree gets the
number of pads that brings the middle of its subtree's arrival range
closest to one target at both corners, each error taken over its corner's
window (``PATCH_CLOCK_WINDOW``, 0.24 ns at slow and 0.11 ns at fast,
derated). A chain is shortened by taking out the pads nearest its load and
lengthened by new pads in front of that load, and it is left as it is
unless its error falls by a tenth of a window. The target is the quantile
of the sinks' arrivals that leaves the narrowest spread, then the fewest
pads. A pad taken out hands its loads to its input net, which is routed
again with the new pads' nets. Every pad is taken out before any is added,
and the parasitics are then estimated from placement and the extraction is
read again without the nets that the removals changed, because the
resizer that adds pads refuses to start while database edits that the
estimator has not seen are pending (EST-0104, record r46). A tree within
the window at both corners
gets no edit, and ``ring_clk``, within its budget, is left as it is.

The prediction is rough, so a round's result is read on the next round's
extraction. The router also changes the wires of some nets that the patch
did not touch, and a new pad's delay follows its place (design review,
findings R83 and R84). In trial t45 the first round predicted 0.218 ns and
read 0.424 ns once routed, three quarters of the miss on one unchanged net
above 1,840 sinks that the router shortened. The second read 0.230 ns. The
third round read 0.240 ns on its extraction, made no balance edit, and
read 0.255 ns after its own route (slow, derated). The clock-skew script
read 0.207 / 0.114 / 0.102 ns on the final database (record r45).

Repair leaves clock nets alone, so the patch step looks at clock drivers
over the fanout limit itself. The timer counts antenna diodes as loads of
the net that they sit on, but they are no logical fanout: sign-off counts
them as capacitance, which the slew and capacitance limits hold, and not as
fanout. A designed clock driver has up to 8 loads, so the timer puts it
over the limit with its first diode (run r37: ``htp_clk_open_l5`` with 8
loads and 4 diodes, design review, finding R62). The patch step splits a
clock driver only when its loads other than diodes pass the limit (commit
cd92498). It then gives the driver a copy beside it, of the same cell and
on the same input net. The copy takes the half of the sinks that lies west
or south along their longer spread, and the diodes nearer that half. The
driver's input net, its output net and the copy's output net are routed
again. Run r37, before the rule counted diodes out, split
``htp_clk_open_l5`` for 12 loads, 4 of them diodes behind pads, and its
latest clock pin moved from 4.321 to 4.749 ns at slow (record r37).

9.3 Flow constraints
--------------------

Every repair step of the flow (placement, tree, global route, both ECO
rounds and the patch step) reads one merged set of constraints: the
functional mode's, with ``scan_en`` left free so that the scan links are
timed beside the functional paths. The two modes of section 2.3 are
matched as listed below.

=============================  ====================  ==========================
Paths                          Sign-off modes        Flow's merged constraints
=============================  ====================  ==========================
functional register paths      ``func``, pixel and   the same
                               ring periods
scan links (``SCD`` inputs)    ``shift``, 40 ns      setup bounded at 40 ns,
                                                     hold at the same edge
paths from ``scan_en``         none, held constant   bounded at 40 ns
                               in both modes
``scan_mode`` at 1 (reset      ``shift``             not timed
bypass, macro enables)
=============================  ====================  ==========================

A scan link's ``SCD`` input is selected only while ``scan_en`` is high,
which is shift mode, and the scan shift simulation proves that selection on
every chain. The bound of 40 ns on ``scan_en``'s own paths keeps their
endpoints constrained, so the setup check of the flow passes, while no
repair aims at them (+28.9 ns of setup and +0.20 ns of hold on trial t40's
tree step). Before, the flow read -0.435 ns at slow on ``scan_en`` into a
clock gate's test enable, a path that neither mode has (record r39).

The flow holds ``scan_mode`` at 0, so the shift mode's reset bypass and
its forced macro enables are timed only by sign-off. Sign-off's shift mode
passed with 18.8 ns of setup at slow on those paths in run r39. That is a
path that a mode has and the flow does not repair, and it stays open.
