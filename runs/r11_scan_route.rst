.. ----------------------------------------------------------------------------
.. r11_scan_route.rst : stitched chains, tree and global route
.. ----------------------------------------------------------------------------

=============================================
r11: stitched chains, tree and global route
=============================================

The whole flow was run from commit 9db20b9 (``make finish`` in a build of
its own, 8 threads): placement as in run r09, eight scan chains stitched on
the repaired placement, the tree without non-default rules, and global
route. Global route failed with congestion (GRT-0116).

.. code-block:: text

   scan chains 0 to 6 (clk)     820, 820, 820, 820, 819, 819, 819 registers
   scan chain 7 (ring_clk)      482 registers
   after the tree               setup +0.051 ns, hold +0.050 ns, 754 hold buffers

   Layer     Resource   Demand   Usage   Overflow
   Metal2    236085     130161   55.13%  300
   Metal3    277403     182287   65.71%  701
   Metal4    308323      66042   21.42%  192
   Metal5    368749     118395   32.11%  821
   Total    1190560     496885   41.74%  2014

Three quarters of the overflow is horizontal, and all of it lies in the
lattice block (x 400 to 800 um, y 400 to 1,100 um): in the two pin
channels and on Metal5 over the macros beside them. The nets named most
often in the congestion report belong to the ring node, the vertex words,
the banks' select logic, the ring's write data and the macro addresses.
The placer had filled each channel to about half, with the ring node in
channel 1 and part of the vertex rotation in channel 2, and every net of a
channel cell leaves the channel sideways. Run r09's estimate (no overflow)
had neither the clock tree nor the scan links and enable tree, and the
wire length grew from 3.61 to 4.79 m.

The next run caps the global placer's density in the channels at 25%
(``create_blockage -max_density``), which leaves the banks' own logic under
the pins and moves the other units out. At global placement the channels
then held 9.9% and 11.7% of their area, the south-west band 60.7% and the
east region 63.9% (limit 65%).
