.. ----------------------------------------------------------------------------
.. r19_route_converged.rst : first clean detailed route, and its timing
.. ----------------------------------------------------------------------------

=================================================
r19: the router converges, and Metal5's load shows
=================================================

1. What changed
===============

Run r19 is commit 73ad9ec's flow at 8 threads in its own build folder,
from synthesis to the routed database, with ``DETAILED_ROUTE_END_ITERATION
= 64`` and ``SKIP_ANTENNA_REPAIR_POST_DRT = 0`` on the command line (the
settings that commit 51b0e86 then took in, with a cap of 20 passes). Against
run r18 it shares tie cells between neighbouring macro pins, cuts the rows
within 2.5 um of a macro edge, raises the pin channels' density caps from
25 to 50% with the placer's target at the lower bound plus 0.05, and builds
the tree from ``sg13g2_buf_8`` branches and ``sg13g2_buf_4`` leaves.

2. Placement and global route
=============================

The placer's utilization fell from 78.6 to 76.9% and its target density
from 0.821 to 0.792. Area after the tree fell by 27,700 um2, and the bins of
50 um at 90% or more at global route from 136 to 58.

==========================================  ==========  ==========
Figure                                      r18         r19
==========================================  ==========  ==========
Tie cells (um2)                             8,564       1,677
Buffers after the tree (um2)                104,827     86,596
Hold delay cells after the tree (um2)       14,223      11,643
Cell area at global route (um2)             887,554     860,393
Bins at 90% or more / 80 to 90%             136 / 174   58 / 171
Global route overflow                       0           0
Global route hold repair (s)                333         617
Setup / hold after global route (ns)        +0.065 /    +0.079 /
                                            +0.050      +0.050
East region / south-west band (%)           75.4 / 71.2 71.4 / 69.4
==========================================  ==========  ==========

The region densities are r18's final database and r19's global route.
Run r18's global route had no Metal2 adjustment; with it, on run r18's
placement, hold repair took 1,309 s (run r16).

3. Detailed route
=================

The router cleared every violation in five passes and 38 minutes, and the
two rounds of antenna repair that followed inserted 25 and 2 diodes and
routed clean again. The stage took 61 minutes in all::

    [INFO DRT-0199]   Number of violations = 17617.
    [INFO DRT-0199]   Number of violations = 4634.
    [INFO DRT-0199]   Number of violations = 4520.
    [INFO DRT-0199]   Number of violations = 86.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 16 antenna violations.
    [INFO GRT-0015] Inserted 25 diodes.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

On run r18's placement with the same Metal2 setting the router had left
19,747, 5,961 and 5,646 violations after three passes (run r16's global
route, continued here and stopped after pass 2).

4. Timing of the routed block
=============================

The routed database was extracted with OpenRCX and the platform's rules,
capacitance scaled by 1.12 for the slow corner as sign-off's corner SPEF
files are, and timed in the function mode with the slow libraries::

    setup   -2.144 ns, 193 endpoints; worst u_tetra_interp/out_inks[31]
            to u_curve_black/knot_low[1]
    hold    -0.342 ns, 46 endpoints
    275 pins over a slew, capacitance or fanout limit

Global route had read the same block at +0.079 ns. The routes follow the
guides, so detours do not explain 2.2 ns. Capacitance per layer does: a
least-squares fit of each net's extracted wire capacitance to its routed
length on each layer (nets of 50 um or more) gave

==========  ====================  ===================
Layer       Platform (fF/um)      Extracted (fF/um)
==========  ====================  ===================
Metal2      0.169                 0.149
Metal3      0.183                 0.201
Metal4      0.166                 0.162
Metal5      0.086                 0.213
==========  ====================  ===================

Nets of 300 um or more, which global route puts on Metal4 and Metal5, were
estimated at 0.13 to 0.14 fF/um and extracted at about 0.19. The total wire
capacitance of the block agrees within a few percent, since short nets on
Metal2 were slightly overestimated, so the error only shows on the long
paths that bind.

5. What followed
================

flow/layer_rc.tcl sets the fitted capacitances for every estimate of the
flow (``LAYER_PARASITICS_FILE``), the resistances staying the platform's.
Run r21 took it in. The routed database of run r19 was not signed off: it
and its build folder were lost with the machine before the finish stage
ran, so its sign-off figures do not exist. A first ECO attempt on it
(repair with extracted parasitics, then incremental routing) stopped with
DRT-1010 on wires at macro and port pins, and a second, without locking the
unchanged cells, let detailed placement move cells up to 150 um and left
over 100,000 router violations; neither is in the flow.
