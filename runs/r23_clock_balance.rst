.. ----------------------------------------------------------------------------
.. r23_clock_balance.rst : branch balancing after the tree
.. ----------------------------------------------------------------------------

=========================================
r23: clock branches balanced, not adopted
=========================================

1. Cause
========

Run r22's tree (commit f8677e3) spreads the registers' latest arrivals on
``clk`` over 0.929 ns at the slow corner with placement parasitics, against
the specification's budget of 0.300 ns. Grouped by the clock gate above
them, the registers form 94 branches. Inside a branch they lie within about
0.1 ns, but the branch means run from 2.36 to 2.89 ns, because the tree
builder balances the gated branches only coarsely against the ungated
registers' tree. The 76 latest registers sit at the west edge at 3.0 to 3.14
ns. Their leaves hang from ``clkbuf_4_1_0_clk_regs`` at (882, 480), 800 um
away, and see 0.77 ns of slew at their inputs::

    clkbuf_4_1_0_clk_regs/X (sg13g2_buf_8)   fanout 7   0.329 pF   2.293
    clkbuf_leaf_7_clk_regs/A                 slew 0.767 wire 0.375 2.668
    clkbuf_leaf_7_clk_regs/X (sg13g2_buf_4)                        3.095

2. What changed
===============

flow/clock_balance.tcl runs in the tree step, before timing repair, with
``CLOCK_BALANCE=1``. It puts repeaters on tree nets over 600 um
(``repair_clock_nets``), then delays each early branch at its clock gate's
``CLK`` pin, and the ungated registers' tree at its root, by a chain of
``sg13g2_buf_4`` (about 0.1 ns each), up to the latest branch mean with at
least 8 registers. A last pass does the same for leaf nets still a step
early, which takes in the registers and macros that hang from branch
buffers. Run r23 took run r22's placed database and ran the tree and global
route stages at 6 threads.

3. Results
==========

The clock-skew script on the tree step's database (placement parasitics)
gave the following, in ns.

========  ======  ==================  ==================  ========
Clock     Corner  r22                 r23                 Budget
========  ======  ==================  ==================  ========
clk       slow    0.929               0.503               0.300
clk       typ     0.693               0.367               0.200
clk       fast    0.562               0.292               0.135
ring_clk  slow    0.282               0.131               0.300
ring_clk  typ     0.205               0.128               0.200
ring_clk  fast    0.160               0.130               0.135
========  ======  ==================  ==================  ========

The script inserted 206 buffers at branch roots and 68 at leaf nets, and
``repair_clock_nets`` 8 repeaters on 5 nets. The west registers still lie
0.2 to 0.25 ns after the target behind three repeaters, and set the
remaining spread. A step that moved late subtrees up the tree was tried on
the same database and changed nothing, so it is not in the script.

Global route then needed 1,067 s of timing repair against 476 s in run r22
(150 setup and 128 hold endpoints at its start, against 134 and 126; 20
hold buffers against 96), and the incremental global route after repair
stopped with congestion::

    [ERROR GRT-0116] Global routing finished with congestion.

The first global route of the stage had ended with no overflow, as run
r22's had, after extra iterations in both. The congested area was not
written, because the tool stops before its report.

4. Decision
===========

The balancing stays in the flow as an option, off by default, and run r22's
tree is the one signed off. The clock-budget miss stands in
``signoff/pending``. Before the option can be adopted, the incremental
global route's failure has to be located, and the west leaves need a feed
of their own from the trunk.
