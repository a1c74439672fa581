.. ----------------------------------------------------------------------------
.. r13_antenna_rounds.rst : capped detailed route and antenna rounds
.. ----------------------------------------------------------------------------

=============================================
r13: capped detailed route and antenna rounds
=============================================

Run r12's global-routed database was routed again with
``DETAILED_ROUTE_END_ITERATION = 2`` (commit 42982be, 7 threads), to bound
the router's time. The setting names the last pass, so passes 0, 1 and 2
ran.

.. code-block:: text

   pass 0    35,890 violations
   pass 1    20,338
   pass 2    18,633
   antenna   13 violations after the passes, 36 diodes inserted

After the diodes went in, the flow's antenna round called the router
again, and it started over from pass 0 on the whole block (33,637
violations at 80% of that pass), so every round costs as much as the
first route. The run was stopped there. The flow now ends detailed
routing after pass 0 and skips the antenna rounds after it (run r14);
global route's antenna repair stays.

Beside it, run r12's tree database was routed globally with the heavier
layer adjustments that leave Metal2 and Metal3 freer for the detailed
router (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, set before global
route only). Global route then failed with 397 overflow (Metal5 181,
Metal3 113, Metal2 72, Metal4 31), so the adjustments were not adopted.
