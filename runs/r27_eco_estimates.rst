.. ----------------------------------------------------------------------------
.. r27_eco_estimates.rst : ECO repair on estimated new nets, first round
.. ----------------------------------------------------------------------------

=====================================================
r27: the ECO stage with estimated wires on new nets
=====================================================

1. Cause
========

Run r26 missed setup by 0.380 ns and left 110 slew pins, although its ECO
stage had met every endpoint at +0.05 ns before routing the block again.
The stage's log gives the reason at its first repair command::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The stage read its own extraction as SPEF, and repair then timed every net
that it made or changed with no wire at all. ``repair_design`` put a
``sg13g2_buf_8`` repeater (``u_curve_black/wire1476``) 300 um from its
``sg13g2_o21ai_1`` driver, ``u_curve_black/_1073_``. It looked free while
the stage repaired, and in sign-off the routed wire gave the o21ai 97.6 fF,
1.479 ns of slew and 1.216 ns of delay on the worst path. Three lattice
address drivers got the same kind of repeater 400 um away across the macro
block (``u_lattice_banks/_645_``, ``_647_``, ``_649_``, 2.7 to 2.9 ns).

The other slew misses come from one net. ``col_phase[2]`` of
``u_config_regs`` is tied low (the phase registers hold two bits at the
4x4 matrix size), and ``u_threshold_matrix/_08870_``, a ``sg13g2_inv_1``,
inverts it into 95 inputs at 0.59 to 0.66 pF, 3.9 ns of slew at sign-off.
Timing treats the net as a constant, so ``repair_design`` leaves it alone.

2. Change
=========

Commit 0917573 changed ``flow/eco.tcl`` as follows:

* After the incremental global route starts, ``estimate_parasitics
  -placement`` is run and the two corners' SPEF are read again, so that
  unchanged nets keep the extraction and every net that repair changes is
  estimated from its Steiner tree on the fitted layer values. The
  incremental router holds no routes at that point, so ``-global_routing``
  stops with EST-0005. A net that is edited after the estimate stops
  repair with EST-0104, so the constant is split first.
* An inverter or buffer fed by a tie cell and driving more than 8 inputs is
  replaced by tie cells, one for every 8 loads in order of place.
* The clock step takes SRAM clock pins too and puts a far register's
  buffer 20 um from the register (design review, findings R29 and R30).
* The stage runs twice from ``flow/Makefile``, the second round on the
  first's routed database.

A trial of the repair alone (``ECO_TRIAL=1``, 8 minutes) on run r22's
routed database read as below. The second line is the trial of commit
f0c5af9, which adds buffers beside the pins that ``repair_design`` still
leaves over their limits.

.. code-block:: text

   ECO before   setup   -0.688 ns (47 endpoints)  hold   -0.091 ns (34 endpoints)  electrical 171 pins
   ECO repaired setup    0.058 ns (0 endpoints)  hold    0.051 ns (0 endpoints)  electrical 15 pins
   ECO repaired setup    0.058 ns (0 endpoints)  hold    0.051 ns (0 endpoints)  electrical 0 pins

3. First round
==============

Run r27 ran the first round of commit 0917573 on run r22's routed database
at 8 threads (73 minutes, sharing the machine with another run). The
router went 18,204, 4,873, 4,614, 62, 1, 1 and 0, then two antenna rounds
(44 and 2 diodes) back to 0. The stage's extraction of the result read::

    ECO after  setup   -0.264 ns (28 endpoints)  hold   -0.062 ns (26 endpoints)  electrical 25 pins

The new nets no longer explain the loss. Routing the whole block again
moved the extracted load of nets that repair had not touched. On the 114
nets of the six worst paths, the largest changes were these.

=============================  ==========  ==========
Net                            Before, pF  After, pF
=============================  ==========  ==========
u_curve_magenta/_0606_         0.1378      0.1656
u_curve_cyan/_0577_            0.1187      0.1449
u_curve_black/_0311_           0.0793      0.1052
u_curve_yellow/_0203_          0.0819      0.0974
u_curve_black/net5942          0.0923      0.1057
=============================  ==========  ==========

The worst path after the round runs from ``u_tetra_interp/out_inks[15]``
to ``u_curve_magenta/knot_low[6]``, where the ``sg13g2_a21oi_2`` on
``_0606_`` takes 1.062 ns into 191 fF. The run was stopped after this
round, since its second round would have run the script without the
electrical buffers.

4. Follow-up
============

The remaining electrical pins after the round were the three lattice
address drivers, two ``A_DIN[9]`` and one ``A_MEN`` of the lattice SRAMs,
five error-buffer ``A_DOUT`` pins at 65 to 72 fF against 64, two curve
nets, and eight drivers over the fanout limit of 8 as OpenROAD's
``report_check_types`` counts them (worst ``fanout7068`` at 12). Sign-off's
fanout check counts loads differently and passed run r26, which it read as
5 on ``fanout7025`` where OpenROAD read 12. The SPEF reader also could not find the tie cells' nets, whose
names held the hierarchy divider (STA-1650), so sign-off would have seen
them unannotated. Commit bf4c41b renames them and sets the stage's repair
margins to 0.3 ns for setup and 0.1 ns for hold (``ECO_SETUP_SLACK_MARGIN``
and ``ECO_HOLD_SLACK_MARGIN``), past the spread that this round measured.
Run r28 takes that commit through both rounds.

Not checked: the difference between the two fanout counts was not traced,
and routing only the changed nets was not tried again.
