.. ----------------------------------------------------------------------------
.. r38_signoff.rst : diodes out of the clock balance, hold after the patch
.. ----------------------------------------------------------------------------

=======================================================
r38: make signoff with the antenna diodes left unpadded
=======================================================

1. Cause
========

Run r37's second ECO round moved every ``clk`` branch about 0.5 ns later
and its patch step split the top driver ``htp_clk_open_l5``. Both came
from the global route stage's antenna diodes. The clock balance of the
tree script took every input pin on a clock net that is not a buffer or a
gate for a clock pin, diodes included. In r37's first round each of the
four diodes on the top driver's net got a chain of 22 or 23 pads, and in
the second round the late ends of those chains (27, 24, 23 and 22 pads)
set the target that every real branch was padded up to. The traced chains
on the top driver's net, read from r37's databases, are listed below.

==================  =======================  =======================
Load                After ECO round 1        After ECO round 2
==================  =======================  =======================
Four diodes         22, 22, 22 and 23 pads   22, 23, 24 and 27 pads
Eight branches      0 to 10 pads             7 to 16 pads
==================  =======================  =======================

The timer counts the diodes as loads, so the top driver read a fanout of
12 against 8 and the patch step split it. Sign-off counts diodes as
capacitance and not as fanout.

Commit cd92498 has the balance skip antenna cells and the patch step
split a clock driver only over its loads other than diodes. Commit
d3fcc05 lets the first ECO round pad a load past the latest load at one
corner again, as run r37's first round did, and keeps the second round
from it.

2. Run
======

Run r38 is one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads from a
fresh clone of commit d3fcc05 with an empty build folder. It took 120
minutes: 4 to the clock tree, 7 for global route, 18 for detailed route,
29 for ECO round 1, 22 for ECO round 2, 9 for the patch step, fill and GDS,
and 31 for views, sign-off and the project's own checks. A trial of 6
threads ran beside it until its first ECO round.

The second round's padding no longer moves the tree: the mean ``clk``
arrival at slow went from 3.595 to 3.597 ns in its first pass (r37: 3.489
to 4.001). The patch step found no clock driver over its fanout limit.
The skew script's readings (ns at slow / typical / fast, derates removed)
are listed below with trial t38, which ran commit cd92498's ECO rounds,
with no overshoot in either round, on run r37's routed database, the same
as r38's through detailed routing.

=====================  =========================  =========================  =========================
Database               r38 ``clk``                r38 ``ring_clk``           t38 ``clk``
=====================  =========================  =========================  =========================
Global route           0.335 / 0.207 / 0.142      0.269 / 0.168 / 0.110      same database
Detailed route         0.319 / 0.203 / 0.133      0.179 / 0.117 / 0.080      same database
ECO round 1            0.333 / 0.206 / 0.143      0.309 / 0.194 / 0.126      0.313 / 0.201 / 0.138
ECO round 2            0.354 / 0.233 / 0.166      0.193 / 0.118 / 0.076      0.400 / 0.301 / 0.235
Final                  0.358 / 0.236 / 0.167      0.193 / 0.118 / 0.076      not read
=====================  =========================  =========================  =========================

The overshoot of commit d3fcc05 was chosen on run r37's first round
(0.262 ns at slow in the flow's derated reading, 0.282 routed) against
t38's first round (0.329 derated). Routed, t38's first round came out
better than r38's (0.313 against 0.333 ns for ``clk`` and 0.160 against
0.309 ns for ``ring_clk`` at slow), and after the second round r38 is the
better one. The flow's derated reading before routing does not rank the
two, because every pad's net is timed on a placement estimate until it is
routed (design review, finding R68). ``clk`` stays over its budget at every
corner. Release 1.1's final figures were 0.654 / 0.488 / 0.377 ns.

Hold buffers (tree step / global route / ECO round 1 / ECO round 2) were
114 / 36 / 681 / 277, against 617 / 96 / 429 / 11 in run r32.

3. Sign-off
===========

SIGNOFF FAIL on two checks. ``rebuilt`` failed as it does in every
recording run whose views changed. ``slack`` failed on hold alone, on one
net:

::

    fail hold/func/slow_1p08V_125C: -0.30344 ns (at least 0), u_config_regs/lattice_write_data[30]$_DFF_PN0_/Q
         to u_lattice_banks/lattice_b1_hi/macro/A_DIN[30]; 7 of 12906 endpoints miss, by 1.437 ns in all
    fail hold/func/typ_1p20V_25C: -0.18558 ns ...; 7 of 12906 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.13595 ns ...; 7 of 12906 endpoints miss

The patch step had given ``lattice_write_data[30]``'s register a
``sg13g2_buf_8`` for all its loads, because its ``sg13g2_sdfrbpq_1`` drove
338 fF over its limit. The slow edge had held the SRAMs' 0.86 ns hold time
at slow, and the buffered net missed it. The patch step does no timing
repair, and its own reading after routing was -0.303 ns, sign-off's figure
to the picosecond. Every other check passed, DRC, LVS, routing, antenna,
electrical, clocks, IR drop and power included. Setup in functional mode
was +0.032 / +2.484 / +3.624 ns and hold in shift mode +0.082 / +0.048 /
+0.033 ns at slow / typical / fast. ``make signoff`` then failed
``clock-budget`` with the figures above.

4. Fix
======

Commit 86d4516 has the patch step time the nets that it makes or changes
on placement estimates and the others on the extraction, and repair hold
after its buffers with the flow's hold margin of 0.05 ns. Trial t39 ran the
step on r38's second-round database: hold read -0.430 ns after the edit,
17 hold buffers brought it to +0.051 ns, 49 nets were routed again to 0
violations, and the step's extraction afterwards read +0.053 ns of hold.
Run r39 is the closing run with that step.
