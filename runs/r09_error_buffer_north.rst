.. ----------------------------------------------------------------------------
.. r09_error_buffer_north.rst : error buffer in the north-east corner
.. ----------------------------------------------------------------------------

==========================================
r09: error buffer in the north-east corner
==========================================

Run r07 read the overflow as vertical demand over the lattice rows, and run
r08's passage through the block moved it over the error buffer. Both come
from one cause. With the error buffer in the south-east corner, the
south-west band (a fifth of the cells) reached the rest of the block only
through the 145 um gap between the lattice block and the error buffer, so
its nets either squeezed through that gap or crossed a macro, where only
Metal5 is free.

This run moved the error buffer to the core's north-east corner in R0, so
that its pins face south onto the lanes, and moved the ring pins into the
155 um gap between the two macro blocks on the north edge (x 865 to 985
um). The south band and the east region are now one open area, and pin
channel 1 opens into the gap, where the ring node was placed. The same
netlist as run r06 was placed from commit 9e171fe (``make place``, 8
threads) and routed globally (``make route-estimate``, 8 threads).

.. code-block:: text

   Layer     Resource   Demand   Usage   Overflow
   Metal2    236085     108392   45.91%  0
   Metal3    277403     147955   53.34%  0
   Metal4    308323      33235   10.78%  0
   Metal5    368749      89262   24.21%  0
   Total    1190560     378844   31.82%  0

==================================  ========  ========
Figure                              r07       r09
==================================  ========  ========
overflow                            11,680    0
wire length (m)                     4.63      3.61
worst setup slack, slow (ns)        -0.046    -0.052
total negative slack, slow (ns)     -0.120    -0.158
worst hold slack, fast (ns)         +0.007    +0.003
region densities (%)                36.6-61.1 49.0-59.1
==================================  ========  ========

The worst setup paths are still the curve knot selects (u_curve_red and
u_curve_black knot registers, -0.05 ns), which the repair after the clock
tree is expected to close. The floorplan is adopted, and the picture is
runs/r09_place.png.
