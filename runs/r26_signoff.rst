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

@@SIGNOFF

3. Own checks
=============

@@OWN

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

