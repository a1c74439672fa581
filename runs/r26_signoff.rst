.. ----------------------------------------------------------------------------
.. r26_signoff.rst : closing run, sign-off of the ECO database
.. ----------------------------------------------------------------------------

======================================
r26: sign-off of the ECO stage's block
======================================

1. Run
======

Run r26 took run r25's routed database after the ECO stage
(``5_2_eco.odb``), which the ECO stage of commit aad85a3 writes unchanged,
and placed the fill on it with that stage's fill commands, before any
extraction. It then ran the steps of ``make signoff`` that follow the
route stage, from the clone of commit aad85a3 at 8 threads: the flow's
finish (density fill, final report, GDS), ``make views``, ``signoff run
signoff/htp.toml -D work=BUILD --record`` and ``make own-checks``. The
steps were run one by one rather than through ``make signoff``, because
make would have run the ECO stage again, its script being newer than its
output. The checkout held the locked limits beside it, so the lock check
compared them.

2. Sign-off
===========

``signoff run`` took 66 minutes and ended with this verdict::

    SIGNOFF OPEN htp (not signed off): 27 passed; open: slack, clocks,
    electrical, rebuilt; not applicable: frozen, levels, record

Routing (6 of 6 items), antenna, DRC (3 of 3), LVS (11 of 11), IR drop,
power, the faults (8 of 8) and the goals passed, with the lock compared.
The open classes were these.

.. code-block:: text

   slack       func setup -0.380 ns at slow, 5 endpoints, 0.917 ns in all;
               hold met at every corner in both modes (worst +0.066 ns, fast)
   electrical  110 pins over the slew limit at slow (worst 3.902 ns against
               2.507 at u_threshold_matrix/_09969_/B, on the reset fanout of
               sg13g2_buf_1 repeaters), 10 over the capacitance limit at slow
               (worst u_lattice_banks/capture[0].word[14] Q, 359.3 fF against
               300), lattice_b3_lo/b3_hi A_DIN[9] over the slew limit at
               typical (0.621 ns against 0.476) and fast (0.481 against 0.38)
   clocks      u_ingress/line_count[6] at 160.4 ps at typical, against 150
   rebuilt     the committed views were still run r18's

IR drop was 0.08% on VDD (0.98 mV) and 0.11% on VSS (1.35 mV) at the
workload's 22.6 mW. runs/signoff.csv holds the recorded figures (cell area
864,914 um2, wire length 3.36 m).

The kit's back-end deck, as sign-off ran it, reports 1,297 M2.b markers on
the line y 741.8 um of the die, where the b2/b3 lo and b0/b1 hi rows of
lattice macros abut with no gap and Metal2 shapes of the two SRAM layouts
stand 0.05 um apart, and the wells deck reports 260 NW.b1 markers inside
the SRAMs. Sign-off's drc check does not count either set.

Two changes reached the checkout while sign-off ran, and neither changed
its verdict: a row for those M2.b markers was added to ``signoff/pending``
(commit a869af5) while the DRC check ran, and taken out again (commit
b89098e) once the check had passed, together with the views of this run
and the removal of the rebuilt row. The checks had read the pending list
before.

After the run, ``make update-views`` copied this run's views over run
r18's, so the rebuilt row is gone from ``signoff/pending``.


3. Own checks
=============

``make own-checks`` ran on the same build folder, started while sign-off
was still running, and gave the following.

.. code-block:: text

   SCAN_SHIFT PASS: 8 chains (820 x 4, 819 x 3, 482 registers)
   RESET_X PASS
   PASS netlist 6_final.v: no RM_IHPSG13_1P_1024x32
   PASS gds 6_final.gds: no RM_IHPSG13_1P_1024x32
   check_floorplan: every item met (final database, chains required)
   PASS clock_skew: slow, typ and fast corners
   FAIL clock-budget: skew over budget

The final database's region densities, which the floorplan script gives
without judging them, were 71.6% in the east region, 70.1% in the
south-west band, 24.1 and 24.2% in the pin channels, 22.7% in the lattice
block and 5.0% elsewhere. At global placement they were 62.1, 60.5, 17.8,
17.3, 16.5 and 4.8% (record r22).

The clock-skew script gave these spreads, in ns, of the latest arrivals
over every register and SRAM clock pin.

========  ======  ===============  ======  ======
Clock     Corner  Arrivals         Skew    Budget
========  ======  ===============  ======  ======
clk       slow    2.139 to 3.102   0.964   0.300
clk       typ     1.367 to 1.981   0.613   0.200
clk       fast    0.936 to 1.356   0.420   0.135
ring_clk  slow    1.012 to 1.275   0.263   0.300
ring_clk  typ     0.652 to 0.822   0.170   0.200
ring_clk  fast    0.447 to 0.565   0.118   0.135
========  ======  ===============  ======  ======


4. Worst paths
==============

The worst slack of each mode and corner, in ns, from sign-off's timing
reports (``timing/MODE/CORNER/sta.tsv``), with the worst path of the
``clk`` group from ``setup.rpt`` and ``hold.rpt``, is listed below.

=====  ======  =======  =====  ===============================================
Mode   Corner  Setup    Hold   Worst paths (setup; hold)
=====  ======  =======  =====  ===============================================
func   slow    -0.380   0.213  u_tetra_interp/out_inks[31] to u_curve_black
                               knot registers; u_curve_red/out_eol to
                               u_curve_red/out_value[1]
func   typ     +2.649   0.128  dot_ready to u_egress/port_word[18]; a scan
                               link between two ink-curve knot registers
func   fast    +3.736   0.066  dot_ready to u_egress/port_word[18]; a scan
                               link between two input-curve knot registers
shift  slow    +19.670  0.213  dot_ready to u_egress/port_word[18]; as func
shift  typ     +23.943  0.128  as at slow; as func
shift  fast    +26.362  0.066  as at slow; as func
=====  ======  =======  =====  ===============================================

Five endpoints miss setup in the function mode at the slow corner, by
0.917 ns in all. The worst path leaves ``u_tetra_interp/out_inks[31]`` at
3.54 ns, passes a chain of eight gates of the curve-segment search, then a
select net that fans out through ``sg13g2_buf_16``, ``sg13g2_buf_4`` and
``sg13g2_buf_2`` cells (``fanout*`` and ``rebuffer*``, 0.16 to 0.52 ns a
stage) to the knot registers.

