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

@@PATHS
