.. ----------------------------------------------------------------------------
.. interface.rst : HTP ports, ring packets and registers
.. ----------------------------------------------------------------------------

===========================
HTP interface specification
===========================

1. Ports
========

Every port belongs to one interface, and each interface sits on one edge of
the die. Outputs leave flip-flops. Inputs land in flip-flops, except
``dot_ready``, which reaches the egress output register and FIFO pop enable
through one gate, so a new word can be offered after every accepting edge.

The ports of the block are listed below.

=====================  ===  =====  ========  ===================================================
Port                   Dir  Width  Clock     Function
=====================  ===  =====  ========  ===================================================
``clk``                in   1      .         pixel clock, 103 MHz
``rst_n``              in   1      async     ``clk`` domain reset, active low
``rgb_data``           in   24     clk       R in [23:16], G in [15:8], B in [7:0]
``rgb_valid``          in   1      clk       pixel offered
``rgb_ready``          out  1      clk       pixel accepted when high with ``rgb_valid``
``rgb_sol``            in   1      clk       first pixel of a line
``rgb_eol``            in   1      clk       last pixel of a line
``rgb_sop``            in   1      clk       first pixel of a page, read with ``rgb_sol``
``dot_data``           out  16     clk       lane 0 in [7:0], lane 1 in [15:8]
``dot_valid``          out  1      clk       word offered
``dot_ready``          in   1      clk       word accepted when high with ``dot_valid``
``dot_sol``            out  1      clk       word of a line's first column
``dot_eol``            out  1      clk       word of a line's last column
``dot_sop``            out  1      clk       word of a page's first column
``ring_clk``           in   1      .         ring clock, 50 MHz
``ring_rst_n``         in   1      async     ``ring_clk`` domain reset, active low
``ring_in_data``       in   8      ring_clk  byte from the previous node or the host
``ring_in_valid``      in   1      ring_clk  byte present
``ring_out_data``      out  8      ring_clk  byte to the next node or the host
``ring_out_valid``     out  1      ring_clk  byte present
``scan_en``            in   1      .         scan shift enable
``scan_mode``          in   1      .         test mode: reset bypass, macros disabled
``scan_in``            in   8      .         scan chain inputs, chains 0 to 7
``scan_out``           out  8      .         scan chain outputs, chains 0 to 7
=====================  ===  =====  ========  ===================================================

Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``. In the
RTL the scan outputs are driven low, and the chains are stitched in the
layout.

2. Pixel and dot ports
======================

2.1 Transfers
-------------

A pixel is accepted on a rising ``clk`` edge at which ``rgb_valid`` and
``rgb_ready`` are both high, and a word is accepted on an edge at which
``dot_valid`` and ``dot_ready`` are both high. ``rgb_data`` and the markers
are read only on an accepting edge. While ``dot_valid`` is high and
``dot_ready`` low, the word and its markers hold. Words leave in column
order, each exactly once.

2.2 Throughput and latency
--------------------------

With ``rgb_valid`` and ``dot_ready`` held high, ``rgb_ready`` stays high
through lines of even length, and falls for one cycle after a line of odd
length. A 2,048-pixel line completes in at most 2,080 cycles.

The latency of a pixel is the number of ``clk`` cycles from the edge that
accepts it to the edge that accepts the egress word holding its lane-0 dots.
It is 14 cycles on gap-free input with ``dot_ready`` high, and at most 15.
An input gap of g cycles after a pixel can add up to g to its latency.

At most 16 pixels are in flight at any time (spec section 3.2). After
``dot_ready`` has been low, ingress pauses until the words queued in the
egress FIFO have left, so the latency of every pixel accepted after the
queue has emptied is again at most 15 cycles.

2.3 Markers
-----------

Line and page markers travel with the pixel and come out with its column's
word. The handling of marker faults, which sets PIXEL_STATUS.MARKER, is in
spec section 3.3.

3. Register ring
================

3.1 Transfers and framing
-------------------------

The ring is a daisy chain of up to 62 nodes and a host. A byte is
transferred on every ``ring_clk`` edge at which the valid signal is high.
A packet is a run of bytes on consecutive edges, and packets are separated
by at least one edge with the valid signal low. A node forwards every
packet it does not consume with a delay of three ring cycles, unchanged
except for the fields named below.

3.2 Packets
-----------

Every packet starts with four header bytes.

====  ===========  ==============================================================
Byte  Name         Contents
====  ===========  ==============================================================
0     COMMAND      [7:6] type, [5:0] node identifier (63 addresses every node)
1     ADDRESS_HI   byte address [15:8]
2     ADDRESS_LO   byte address [7:0]
3     COUNT        number of data bytes minus one
====  ===========  ==============================================================

The four packet types are listed below. STATUS is the last byte of every
packet, and the host sends it as 0x00.

====  ========  =========================================  ==========================================
Type  Name      Bytes                                      Handling by the addressed node
====  ========  =========================================  ==========================================
0     ENUM      header, STATUS                             takes the identifier, forwards identifier
                                                           plus 1; every node is addressed
1     WRITE     header, COUNT + 1 data bytes, STATUS       writes the data to ascending addresses and
                                                           forwards the packet, with its status bits
                                                           ORed into STATUS
2     READ      header, STATUS                             consumes the packet and later sends a
                                                           RESPONSE with COUNT + 1 bytes
3     RESPONSE  header, COUNT + 1 data bytes, STATUS       none; every node forwards it unchanged
====  ========  =========================================  ==========================================

A WRITE to identifier 63 is executed by every node (broadcast), and each ORs
its status into STATUS. A READ to identifier 63 is forwarded with ADDRESS
set. A READ carries a COUNT of 0 to 7 (1 to 8 bytes), and a READ with a
COUNT over 7 is answered with COUNT + 1 bytes of 0x00 and ADDRESS. A
RESPONSE carries the node's own identifier, the request's address and
count, the data and the status.

The host keeps at most one READ outstanding and sends nothing else until its
RESPONSE has returned. A node that receives a packet while it is sending a
RESPONSE drops the packet and sets RING_STATUS.DROPPED.

3.3 Status
----------

The STATUS byte and the sticky RING_STATUS register use the same bits.

===  ========  ================================================================
Bit  Name      Set when
===  ========  ================================================================
0    ADDRESS   an address is outside the map, a READ is broadcast or longer
               than 8 bytes, a packet is shorter than its COUNT says, or a
               WRITE into a macro does not hold whole aligned words
1    BUSY      a macro access is made while the pixel domain is not idle
2    RESET     the pixel domain is in reset
3    DROPPED   a packet arrived while the node was sending a RESPONSE
===  ========  ================================================================

Bits 7 to 4 are zero. STATUS in a forwarded WRITE shows what the ring node
could decide as the packet passed: the address check, its synchronized view
of the pixel domain's idle flag and of its reset. A macro access that the
pixel domain refuses later (spec section 4.3) sets RING_STATUS.BUSY only, so
the host reads RING_STATUS after a broadcast load. STATUS in a RESPONSE is
complete.

A packet shorter than its four header bytes may be forwarded, taken or
answered with ADDRESS, and the packets after it are handled normally.

3.4 Enumeration
---------------

After a ring reset every node has identifier 62, which the host never
assigns, and answers only broadcast WRITE packets. The host sends an ENUM
packet with identifier 0. Each node takes the identifier it receives and
forwards the next one, so the nodes are numbered in ring order from 0, and
the packet returns to the host with the number of nodes. An ENUM may be
repeated at any time.

3.5 Bursts
----------

A WRITE of up to 256 bytes runs at one byte per ring cycle. A READ may
start at any byte, in the macros too, since each byte is read from its
word. The address increments after each byte and wraps from 0xFFFF to
0x0000.

A burst into the lattice or the error buffer must start on a word boundary
(4 or 8 bytes) and hold whole words, or the whole packet is refused with
ADDRESS alone, whatever the state of the pixel domain. A burst that runs
from the register space into the lattice, or out of the lattice or the
error buffer, is refused whole with ADDRESS. Each macro word is written
when its last byte arrives. A burst into the register space is checked
byte by byte, and a byte outside the map is ignored and sets ADDRESS. A
WRITE that ends before its COUNT is executed up to its last byte but one.
Its last byte is taken as STATUS, and ADDRESS is set.

3.6 Where requests meet
-----------------------

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
Two requests to one address                    executed in ring order
Ring access to a macro while a line is open    BUSY, nothing changes
  or a pixel is in flight
Pixel accepted on the edge that a macro        the pixel wins, the access is answered BUSY
  request is taken                               (spec section 4.3)
Page starting within a macro burst             words already written stay, later words are
                                               answered BUSY while the pixel domain is busy, and
                                               are written once it is idle again
Configuration write in mid-line                accepted at once, and each stage reads the register
                                               on its own edge, so pixels in flight may see either
                                               value. Every pixel accepted 11 or more ``clk``
                                               cycles after the ring edge that samples the data
                                               byte uses the new value. COL_PHASE and ROW_PHASE
                                               take effect at the next line start and page start.
Read of a register being written               executed in ring order
Ring write to the error buffer between lines   the next line's carried errors are not specified,
                                               since the read-ahead may hold its first words;
                                               a line that starts a page is not affected
``rst_n`` alone                                ring keeps forwarding; pixel-domain requests get
                                               RESET; queued requests are discarded
``ring_rst_n`` alone                           forwarding stops, a half-received packet is dropped,
                                               queued requests are discarded, pixels keep flowing
Packet just after a ``ring_rst_n`` release     handled whole when its first byte is on the third
                                               ring edge after the release or later. A packet
                                               under way at the release is dropped whole.
Request just after an ``rst_n`` release        RESET while the pixel domain is still seen in
                                               reset, executed normally once the crossing has
                                               cleared
=============================================  ====================================================

4. Registers
============

4.1 Address map
---------------

Addresses are byte addresses in the node's 64 KiB space. An address that is
not listed sets ADDRESS, reads as 0x00 and ignores writes.

==================  ================  ========  ======================================================
Address             Name              Domain    Contents
==================  ================  ========  ======================================================
0x0000              NODE_ID           ring      [5:0] identifier, read only
0x0001              RING_STATUS       ring      [3:0] sticky status, write 1 to clear
0x0010              PIXEL_STATUS      clk       [0] MARKER, sticky, write 1 to clear
0x0011              MATRIX_SIZE       clk       N, read only
0x0012              COL_PHASE         clk       [2:0] matrix column at a line start
0x0013              ROW_PHASE         clk       [2:0] matrix row at a page start
0x0020 + 8n + m     INK_n             clk       ink n (C, M, Y, K = 0 to 3), m from the table in 4.2
0x0100 + 0x40c + k  INPUT_CURVE       clk       curve c (R, G, B = 0 to 2), knot k (0 to 32)
0x0200 + 0x40n + k  OUTPUT_CURVE      clk       ink n, knot k (0 to 32)
0x0300 + 0x40n      MATRIX            clk       ink n, offset at row r, column c (r, c < N),
  + 8r + c                                      [5:0]
0x4000 + 4p + n     LATTICE           clk       node p = 256i + 16j + k, ink n
0x8000 + 8w + b     ERROR_BUFFER      clk       word w (0 to 1023), byte b: column 2w + b/4,
                                                ink b mod 4, signed
==================  ================  ========  ======================================================

Writing N or more to COL_PHASE or ROW_PHASE stores 0. Writes to read-only
registers are ignored without setting ADDRESS. GAIN keeps data bits [3:0]
and a matrix offset bits [5:0].

4.2 Ink registers
-----------------

Each ink has seven registers at 0x0020 + 8n + m.

===  =======  =====  =======  ======================================
m    Name     Width  Default  Use
===  =======  =====  =======  ======================================
0    T1       8      43       first threshold
1    T2       8      128      second threshold
2    T3       8      213      third threshold
3    L1       8      85       value of level 1
4    L2       8      170      value of level 2
5    L3       8      255      value of level 3
6    GAIN     4      0        edge gain G
===  =======  =====  =======  ======================================

4.3 Defaults
------------

Input curve knots reset to min(240, (15k + 1) >> 1), a straight line from 0
to 240. Output curve knots reset to min(255, 8k). Matrix offsets reset to
32, which cancels the constant of the threshold. Phases reset to 0, and the
node identifier to 62. PIXEL_STATUS clears with ``rst_n``, and RING_STATUS
with ``ring_rst_n``. Macro contents are undefined after power-up and
survive every reset.

4.4 Macro words
---------------

Node p = (i, j, k) of the lattice is held in bank b = (i + j + k) mod 4,
in macro ``lattice_b<b>_lo`` when i < 8 and ``lattice_b<b>_hi`` otherwise,
at macro address {i[2:0], j, k[3:2]}. Bytes 0 to 3 of a lattice word are
C, M, Y and K. The error buffer's word w holds the sums S of columns 2w and
2w + 1 (spec section 4.2).
