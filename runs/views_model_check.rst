.. ----------------------------------------------------------------------------
.. views_model_check.rst : timing models against the block's own timing
.. ----------------------------------------------------------------------------

=============================================
Timing models against the block's own timing
=============================================

1. Run
======

The views of run r28 (commit bf4c41b), which ``make views`` wrote from
that run's final database in one OpenROAD session for each corner, were
compared with OpenSTA 3.1.0 (``sta``, 3 threads, one session for each
corner). Section 2 first gave run r18's figures, and those are kept below
for comparison. The models were then compared with OpenSTA
3.1.0 (``sta``) on the netlist ``htp.v`` and the SPEF of the same corner,
for one port-to-register and one register-to-port path at the slow and
fast corners. The session read the corner's cell and SRAM Liberty files,
``read_verilog htp.v``, ``link_design htp``, ``read_spef htp_CORNER.spef``
and the constraints below, and ran ``report_checks -rise_from`` and
``-fall_from rgb_data[0]``, ``-rise_to`` and ``-fall_to dot_data[0]``,
each with ``-path_delay max`` and ``min``.

.. code-block:: tcl

   create_clock -name clk      -period 9.708 [get_ports clk]
   create_clock -name ring_clk -period 20.0  [get_ports ring_clk]
   set_case_analysis 0 [get_ports scan_en]
   set_case_analysis 0 [get_ports scan_mode]
   set_propagated_clock [all_clocks]
   set_input_delay  0 -clock clk [get_ports {rgb_data[0]}]
   set_output_delay 0 -clock clk [get_ports {dot_data[0]}]
   set_load 0.0234 [get_ports {dot_data[0]}]

Input delays count from the clock port, the input is ideal, and no derate
or uncertainty is set, as in the models. The load of 23.4 fF is a point of
the models' load axis, so no table is interpolated. The timer's annotation
report read as follows at both corners.

.. code-block:: text

   Found 309 unannotated drivers.
   Found 0 partially unannotated drivers.

All 309 are outputs of the clock tree's dummy load cells (``clkload*``),
which drive no net.

A model's setup value is the period less the setup slack, and its hold
value the negative hold slack. Its clock-to-output delay is the arrival at
the port, clock tree included. The timer's annotation report of run r28
gave 318 unannotated drivers and no partially annotated ones; that all are
outputs of the dummy load cells was checked on run r18 only.

2. Results
==========

The four figures of run r28 are listed below, for a rising input at the
register and a rising output, in ns, with run r18's difference beside
them.

==============================================  ======  =======  =======  ==========  ==========
Arc                                             Corner  Model    OpenSTA  Difference  Run r18
==============================================  ======  =======  =======  ==========  ==========
``rgb_data[0]`` setup to ``clk``                slow    -0.4737  -0.4737  0.0000      0.0000
``rgb_data[0]`` hold to ``clk``                 fast    0.2668   0.2668   0.0000      0.0000
``clk`` to ``dot_data[0]``, late arrival        slow    3.2698   3.1948   +0.0750     +0.0415
``clk`` to ``dot_data[0]``, early arrival       fast    1.3547   1.2980   +0.0567     +0.0480
==============================================  ======  =======  =======  ==========  ==========

The falling inputs agreed as well, within 0.1 ps (slow setup -0.3624,
fast hold 0.2597 ns). The timer's late and early arrivals at the port
against the model's single table value at 23.4 fF are listed below.

==========  ======  ==========  ===========  ======
Output      Corner  Late (ns)   Early (ns)   Model
==========  ======  ==========  ===========  ======
rising      slow    3.1948      3.1529       3.2698
falling     slow    3.1631      3.1209       3.2305
rising      fast    1.3220      1.2980       1.3547
falling     fast    1.3101      1.2860       1.3392
==========  ======  ==========  ===========  ======

The fast model's 38 output arcs all differ from the slow model's, at 0.41
to 0.43 of the slow delay, so no slow clock-to-output reached the fast
view.

The rest of this record, from here on, describes run r18's comparison,
whose causes still hold.

Every other input figure agreed as well, within 0.1 ps: setup and hold at
both corners for both edges (slow hold 1.0384 and 0.9856, fast setup
-0.4371 and -0.4281 ns). The output arcs lie above the timer at both
corners. The arrivals of the timer's late and early paths and the model's
single table value at 23.4 fF are listed below.

==========  ======  ==========  ===========  ======
Output      Corner  Late (ns)   Early (ns)   Model
==========  ======  ==========  ===========  ======
rising      slow    3.2609      3.2178       3.3024
falling     slow    3.2090      3.1657       3.2464
rising      fast    1.3579      1.3317       1.3797
falling     fast    1.3420      1.3152       1.3616
==========  ======  ==========  ===========  ======

3. Causes
=========

Two effects add up at the outputs. ``write_timing_model`` takes each
output table from the session's arrival at the port, which already holds
the SDC's 20 fF load, and then adds the driver's delay at each table load
less its delay at the net's own capacitance (11.5 fF for ``dot_data[0]``).
The SDC's load is therefore counted twice, less that net capacitance. An
OpenROAD session on the database with the test constraints above (23.4 fF)
gave 3.3174 ns at 23.4 fF, 15 ps above the model written with 20 fF, and
the same 3.2609 ns arrival as OpenSTA. At the slow corner the driver
(``sg13g2_buf_1``) rises by 4.7 ps per fF, so the 8.5 fF counted twice
make 40 of the 41.5 ps.

The model also has one table for each output edge, from the late path.
The kit's Liberty gives each input pin a capacitance range, and the timer
takes its low end on the early path, so the early arrival lies 26 ps (fast)
to 43 ps (slow) below the late one without any derate. At the fast corner
the model's clock-to-output of ``dot_data[0]`` is therefore 48 ps later
than the block's own early arrival, and a hold check at the chip on a path
from a block output is that much optimistic. Setup at the chip on those
paths is pessimistic by about 40 ps at the slow corner.

No change was made to the generator for either effect. Setting the SDC's
output load to each net's own capacitance would cancel the first, but the
script has no such figure for the ports, and the second cannot be carried
by a model with one table per edge.

4. Parasitics by corner
=======================

Each corner's SPEF is now written with the capacitance scale that sign-off
applies to the nominal rules (1.12 at slow, 1.00 at typical, 0.88 at
fast). The typical SPEF held the same 56,753 nets and 690.98 pF as
sign-off's own typical extraction of run r18, and the slow and fast files
held 773.90 and 608.06 pF. The views written by run r18's ``make
signoff`` had used the nominal capacitance at every corner. The figures
before and after the change are listed below, in ns.

=============================================  ======  ========  ========
Figure                                         Corner  Run r18   Now
=============================================  ======  ========  ========
``clk`` longest clock tree path, rising        slow    2.6327    2.7275
``rgb_data[0]`` setup, rising                  slow    -0.8651   -0.9140
``clk`` to ``dot_data[0]`` at 23.4 fF, rising  slow    3.2304    3.3024
``clk`` longest clock tree path, rising        fast    1.1920    1.1540
``rgb_data[0]`` setup, rising                  fast    -0.4575   -0.4371
``clk`` to ``dot_data[0]`` at 23.4 fF, rising  fast    1.4077    1.3797
=============================================  ======  ========  ========

The typical model is unchanged apart from its first line.

5. Not checked
==============

Only the two ports above were compared, at the load of 23.4 fF and an
ideal input edge. The typical corner, the ``ring_clk`` ports, the scan
ports and the clock tree path arcs were not compared. The models hold
functional mode only, so scan shift has no model. The tables were not
compared with a flat timing run at the chip, nor the SPEF's scaled
capacitance with the kit's own minimum and maximum extraction rules. The
database has 15,821 routing violations, so every figure here follows that
layout and will move once routing is clean.
