.. ----------------------------------------------------------------------------
.. exceptions.rst : endpoints under the timing exceptions, run r18
.. ----------------------------------------------------------------------------

=============================================
Endpoints under the timing exceptions, r18
=============================================

Both timing modes take their exceptions from ``constraints/htp_common.sdc``
alone. There are eight statements: a bound and a hold exclusion on each of
the reset ports ``rst_n`` and ``ring_rst_n``, and a bound and a hold
exclusion in each direction between ``clk`` and ``ring_clk``, ending at the
synchronizers and FIFO head registers of ``u_ring_bridge``. Run r18's
sign-off reported 12,688 excepted endpoints against 37,948 timed ones. This
record lists every endpoint behind those figures, by library cell and pin
and by unit, so that no data path can hide under a reset or crossing bound.

1. Method
=========

``flow/exception_endpoints.tcl`` reads run r18's final database (the file
that sign-off read, SHA-256 ``90a044c0...``) with the slow-corner Liberty
views of the standard cells and of the two SRAM shapes, and sources one
mode's SDC. The constraints are those of run r18, since none of the three
files has changed since commit 42982be. Each exception is recorded with
its SDC line as it is read. False paths are applied only after their
endpoints have been counted, because the timer no longer reports a path
once it is cut. A bound is counted on the setup side and a hold exclusion
on the hold side, one endpoint per pin, with the filter of its own
statement. No parasitics are read, because the endpoint sets do not depend
on delay. The script is the one committed with this record.

Every endpoint is put into one of the classes below. Anything else is
flagged, and a flagged endpoint, an input that cannot be read or a
statement that covers nothing makes the script print FAIL and exit with
status 1.

==================  ====================================================================
Class               Rule
==================  ====================================================================
async clear         pin with recovery and removal checks and no setup check, under an
                    exception from a port
dead end            pin of a cell with no output, or whose outputs the mode's case
                    analysis holds constant, under an exception from a port
synchronizer        D pin of a ``*_sync/capture`` register whose output drives the D pin
                    of a second register in the same synchronizer, captured by the other
                    clock of a clock-to-clock exception
head register       D pin of ``pixel_request_read``, ``_address`` or ``_data``, or of
                    ``ring_response_read``, ``_busy`` or ``_data``, captured by the other
                    clock
==================  ====================================================================

The runs were made with the command below, where ``$R18`` is run r18's
build folder and ``$OUT`` a scratch folder that takes one report a mode.
It took 74 s at 4 threads.

.. code-block:: sh

   make -f flow/Makefile exception-endpoints NUM_CORES=4 WORK_HOME=$R18/flow EXCEPTION_DIR=$OUT

.. code-block:: text

   PASS exception endpoints func: 8 exceptions over 62 endpoints, none of them a data pin
   behind a reset port or a crossing outside the synchronizers and head registers
   PASS exception endpoints shift: 8 exceptions over 6282 endpoints, none of them a data pin
   behind a reset port or a crossing outside the synchronizers and head registers

No endpoint was flagged in either mode.

2. Functional mode
==================

In functional mode ``scan_mode`` is 0, so each reset port reaches only its
own ``htp_reset_sync``. The clears of every other register are launched by
the synchronizer's ``stable`` register and are timed as recovery and
removal against ``clk`` or ``ring_clk``, with no exception. Sign-off's own
timing log shows this at the head of its list:

.. code-block:: text

   slack  max  recovery  0  1.050602  u_error_buffer/g_queue[1].captured[32]$_DFF_PN0_/RESET_B
                                      u_pixel_reset_sync/stable$_DFF_PN0_/Q

The endpoints of the functional mode are listed below. Every one lies in
``u_ring_bridge`` or in a reset synchronizer, and the line numbers are
those of ``constraints/htp_common.sdc``. The bounds are 9.708 ns on ``rst_n``
and on both crossings, and 20 ns on ``ring_rst_n``.

===================================  ========================  ==================  =====  ====  ==========================================================
Exception (lines)                    Cell/pin                  Unit                Bound  Hold  Why the endpoint belongs there
===================================  ========================  ==================  =====  ====  ==========================================================
``rst_n`` (110, 112)                 sg13g2_sdfrbpq_1/RESET_B  u_pixel_reset_sync  2      2     clears of ``capture`` and ``stable``, asserted at once
``rst_n``                            sg13g2_nand2_2/A          u_pixel_reset_sync  1      0     scan bypass gate, output held at 1 by ``scan_mode`` 0
``ring_rst_n`` (115, 117)            sg13g2_sdfrbpq_1/RESET_B  u_ring_reset_sync   2      2     clears of ``capture`` and ``stable``, asserted at once
``ring_rst_n``                       sg13g2_nand2_2/A          u_ring_reset_sync   1      0     scan bypass gate, output held at 1 by ``scan_mode`` 0
``ring_clk`` to ``clk`` (137, 139)   sg13g2_sdfrbpq_1/D        u_ring_bridge       10     10    first stages of ``pixel_request_sync``, ``pixel_ack_sync``,
                                                                                                ``request_write_sync`` [3:0] and ``response_read_sync`` [3:0]
``ring_clk`` to ``clk``              sg13g2_sdfrbpq_1/D        u_ring_bridge       25     25    request head: ``pixel_request_read``, ``_address`` [15:0]
                                                                                                and ``_data`` [7:0]
``clk`` to ``ring_clk`` (142, 144)   sg13g2_sdfrbpq_1/D        u_ring_bridge       11     11    first stages of ``ring_request_sync``, ``ring_ack_sync``,
                                                                                                ``request_read_sync`` [3:0], ``response_write_sync`` [3:0]
                                                                                                and ``idle_sync``
``clk`` to ``ring_clk``              sg13g2_sdfrbpq_1/D        u_ring_bridge       10     10    response head: ``ring_response_read``, ``_busy`` and
                                                                                                ``_data`` [7:0]
===================================  ========================  ==================  =====  ====  ==========================================================

The two gates of the bypass are ends of the bound only. The bound starts
at a port, and the path stops where case analysis holds the gate's output
constant. The timer reports such a pin as an internal path endpoint, and
no register lies behind it.

A head register takes its word from a FIFO slot written on the other
clock, but only once the synchronized write pointer, with one more
register after the synchronizer, has shown the slot to be full. The slot
is therefore stable for at least three periods of the reading clock
before it is read, which is the reason that the SDC gives above the crossing
statements. The valid bits ``pixel_request_valid`` and
``ring_response_valid`` follow registers of the reading side only, and
they are correctly absent. Note that the SDC's pattern
``u_ring_bridge/pixel_request_*/D`` also matches ``pixel_request_valid``
and both stages of ``pixel_request_sync`` (28 pins for 25 head bits), and
``ring_response_*`` matches ``ring_response_valid``. No path from the
other clock reaches those pins today, so they gain no bound. If an RTL
change ever made one reach them, the script would flag it.

3. Shift mode
=============

In shift mode ``scan_mode`` is 1 and ``htp_reset_sync`` passes the port
straight to the clears, so ``rst_n`` reaches the clear of every ``clk``
register (5,737, the registers of chains 0 to 6) and ``ring_rst_n`` that of
every ``ring_clk`` register (482, chain 7). The SDC bounds each of them to
one shift period (40 ns) without a hold check, because no clock edge
relates to a reset port. The crossing statements cover the same 56
endpoints as in functional mode, bounded to 40 ns. The exceptions are
summarized below.

===================================  ====================================  =====  =====  ====================================================
Exception (lines)                    Cell/pin                              Bound  Hold   Why the endpoint belongs there
===================================  ====================================  =====  =====  ====================================================
``rst_n`` (110, 112)                 sg13g2_sdfrbpq_1/RESET_B, _2/RESET_B  5,737  5,737  clear of every ``clk`` register, through the bypass
``rst_n``                            sg13g2_antennanp/A                    7      0      antenna diodes on the ``pixel_rst_n`` fan-out
``ring_rst_n`` (115, 117)            sg13g2_sdfrbpq_1/RESET_B              482    482    clear of every ``ring_clk`` register, through the
                                                                                         bypass
``ring_clk`` to ``clk`` (137, 139)   sg13g2_sdfrbpq_1/D                    35     35     as in functional mode, 10 first stages and 25 head
                                                                                         bits
``clk`` to ``ring_clk`` (142, 144)   sg13g2_sdfrbpq_1/D                    21     21     as in functional mode, 11 first stages and 10 head
                                                                                         bits
===================================  ====================================  =====  =====  ====================================================

The seven diodes (``ANTENNA_15`` to ``ANTENNA_20`` and ``ANTENNA_26``) sit
on three buffered branches of ``pixel_rst_n`` (nets ``net3993``,
``net3477`` and ``net3262``). A diode has no output, so the bound from
``rst_n`` ends on it. The final netlist ``6_final.v`` is written without
diodes, so a run on the netlist would not show them.

The clears behind the ``rst_n`` statements are spread over the units as
listed below. The hold column equals the bound column, except for the
diodes.

==================  ========================  =====
Unit                Cell/pin                  Bound
==================  ========================  =====
u_config_regs       sg13g2_sdfrbpq_1/RESET_B  3,013
u_config_regs       sg13g2_sdfrbpq_2/RESET_B  2
u_threshold_matrix  sg13g2_sdfrbpq_1/RESET_B  499
u_error_buffer      sg13g2_sdfrbpq_1/RESET_B  460
u_tetra_interp      sg13g2_sdfrbpq_1/RESET_B  373
u_tetra_interp      sg13g2_sdfrbpq_2/RESET_B  2
u_egress            sg13g2_sdfrbpq_1/RESET_B  335
u_lattice_banks     sg13g2_sdfrbpq_1/RESET_B  230
u_lane0             sg13g2_sdfrbpq_1/RESET_B  200
u_lane1             sg13g2_sdfrbpq_1/RESET_B  154
u_ring_bridge       sg13g2_sdfrbpq_1/RESET_B  151
u_ingress           sg13g2_sdfrbpq_1/RESET_B  76
u_curve_cyan        sg13g2_sdfrbpq_1/RESET_B  35
u_curve_red         sg13g2_sdfrbpq_1/RESET_B  33
u_curve_red         sg13g2_sdfrbpq_2/RESET_B  2
u_curve_black       sg13g2_sdfrbpq_1/RESET_B  28
u_curve_blue        sg13g2_sdfrbpq_1/RESET_B  28
u_curve_green       sg13g2_sdfrbpq_1/RESET_B  28
u_curve_magenta     sg13g2_sdfrbpq_1/RESET_B  28
u_curve_yellow      sg13g2_sdfrbpq_1/RESET_B  28
u_lattice_address   sg13g2_sdfrbpq_1/RESET_B  25
htp                 sg13g2_sdfrbpq_1/RESET_B  5
htp                 sg13g2_antennanp/A        7
u_pixel_reset_sync  sg13g2_sdfrbpq_1/RESET_B  2
==================  ========================  =====

The five registers of the top are the in-flight count ``in_flight`` [4:0].
The ``u_ring_bridge`` clears are those of its ``clk`` side. Its ``ring_clk``
side (257) and ``u_ring_node`` (223) make up, with the two registers of
``u_ring_reset_sync``, the 482 clears under ``ring_rst_n``.

4. Totals
=========

The totals of both modes are compared with sign-off's figures below. The
timed endpoints are the distinct pins with a setup-side check (setup,
recovery, output delay or a bounded end) in each mode, added over the two
modes, which gives sign-off's 37,948 exactly. The script also gives
each statement's count on the side it acts on, and the distinct excepted
pins.

=========================================  ======  ======  ======  =========
Figure                                     func    shift   Total   Sign-off
=========================================  ======  ======  ======  =========
Timed endpoints, setup side                19,186  18,762  37,948  37,948
Timed endpoints, hold side                 19,159  12,515  31,674  not given
Excepted, summed over the 8 statements     122     12,557  12,679  12,688
Excepted, distinct pins                    62      6,282   6,344   not given
=========================================  ======  ======  ======  =========

The timed count agrees exactly. The excepted count differs by 9. Sign-off's
slow-corner timing log lists its count for each statement, and those
counts agree with the script's everywhere except under the two hold
exclusions on ``rst_n`` and ``ring_rst_n``. There sign-off also counts
the ends that only the bound has (3 for each reset in functional mode and
5,744 for ``rst_n`` in shift mode), while the script counts only ends with
a hold check (2, 2 and 5,737). The difference is the two bypass gates and
the seven diodes, which have no hold check to exclude.

.. code-block:: text

   covers  set_max_delay   .../htp_common.sdc:110  5744
   covers  set_false_path  .../htp_common.sdc:112  5744

Sign-off's figure counts each endpoint once for its bound and once for its
hold exclusion, so 12,688 is exactly twice the 6,344 distinct pins that
are excepted. Of the 37,948 timed endpoints, 6,344 are therefore under an
exception, and 6,219 of those are the register clears of shift mode.

5. Bad inputs
=============

The script was seen to fail on three bad inputs, each in functional mode
on the same database. The first was a copy of the common constraints with
the ``rst_n`` bound widened to a data port (line 110 with ``-from
[get_ports {rst_n rgb_valid}]``), which puts the port register of
``rgb_valid`` under the reset bound. Exit status 1:

.. code-block:: text

   Exception htp_common.sdc:110, max side, 4 endpoints
     set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n rgb_valid}]
             1  sg13g2_sdfrbpq_1/D              u_ingress             FLAGGED
   FLAG htp_common.sdc:110 u_ingress/port_offered$_DFF_PN0_/D (sg13g2_sdfrbpq_1/D), captured by clk
   FAIL exception endpoints: func: 1 of 123 excepted endpoints flagged

The second was a copy with the synchronizer pattern widened to
``u_ring_bridge/*/D``, which brings the FIFO slots, pointers and the
ring-side head register under the crossing bounds as same-clock paths.
Exit status 1, with 808 flagged endpoints, among them:

.. code-block:: text

   FLAG htp_common_crossing.sdc:137 u_ring_bridge/ring_response_data[0]$_DFFE_PN0P_/D
        (sg13g2_sdfrbpq_1/D), captured by ring_clk
   FAIL exception endpoints: func: 808 of 930 excepted endpoints flagged

The third gave the make target a database that does not exist
(``EXCEPTION_ODB``). It printed ``FAIL exception endpoints: ... is
missing`` for each mode and stopped with an error.

6. What was and was not run
===========================

Both modes were run at the slow corner on run r18's final database, and
no endpoint was flagged. The following was not done:

* The typical and fast corners were not run. The endpoint sets depend on
  the netlist, the SDC and the case analysis only, so they are expected to
  be the same at every corner, but this was not checked.
* The flow's own constraints (``flow/htp_flow.sdc``), used by the stages
  before sign-off, were not examined.
* The script judges where each excepted path ends, not the value of a
  bound, and it does not check the crossings themselves (Gray coding,
  synchronizer placement), which are the subject of sign-off's crossing
  check.
* The make target was not run on a ``build/flow`` database, and it is not
  part of ``make signoff`` or of continuous integration.
