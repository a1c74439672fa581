.. ----------------------------------------------------------------------------
.. r28_signoff.rst : closing run, two ECO rounds and sign-off
.. ----------------------------------------------------------------------------

=========================================
r28: two ECO rounds, then sign-off
=========================================

1. Run
======

Run r28 took run r22's routed database (``5_2_route.odb`` of a clean
checkout of commit f8677e3) through the ECO stage of commit bf4c41b, from a
clone of that commit at 8 threads, then ran the steps of ``make signoff``
that follow routing: the flow's finish (GDS), ``make views``, ``signoff run
signoff/htp.toml -D work=BUILD --record`` and ``make own-checks``, with
``signoff run --release`` beside sign-off in a folder of its own. The flow
of commit bf4c41b up to routing is that of run r22: a clean checkout of
commit f0c5af9, whose flow up to routing is the same, gave run r22's stage
checksums from synthesis through global route (``5_1_grt`` 0c388973) and
the router's first-pass count of 17,902, and was then stopped. The steps
were run one by one, because make would have run the route stage again
for the clone's newer files.

Before sign-off, the views that ``make views`` had written were committed
(``make update-views``), and the clone was brought to that commit, so that
sign-off's rebuilt check compared the committed views with the ones it
built. That commit and the ones before it after bf4c41b changed only
documents, records and the views.

2. ECO stage
============

The two rounds took 63 and 61 minutes. Each line below is the stage's own
extraction of its input and output, worst over the slow and fast corners
under the flow's constraints.

.. code-block:: text

   round 1 before   setup -0.688 ns (47)  hold -0.091 ns (34)  electrical 171 pins
   round 1 repaired setup  0.249 ns (0)   hold  0.100 ns (0)   electrical 0 pins
   round 1 after    setup -0.109 ns (3)   hold -0.089 ns (30)  electrical 23 pins
   round 2 repaired setup  0.036 ns (0)   hold  0.100 ns (0)   electrical 0 pins
   round 2 after    setup -0.165 ns (9)   hold  0.085 ns (0)   electrical 5 pins

The first round split the constant ``col_phase[2]`` inverter onto 12 tie
cells, inserted 85 buffers on 109 nets for slew and capacitance and 12
beside pins that ``repair_design`` left over their limits, resized five
clock leaves to ``sg13g2_buf_8`` (one of them the leaf of four lattice SRAM
clock pins) and gave three far registers their own buffer, then resized 70
cells and inserted 10 buffers for setup and 429 hold buffers. 1,722 nets
changed. The second round inserted 27 buffers for slew and capacitance and
4 beside pins, resized 25 cells, inserted 5 buffers for setup and 11 for
hold, and changed 269 nets. Its setup repair stopped at +0.036 ns, short of
the 0.3 ns margin.

The router converged in both rounds, with 0 violations and 0 antenna nets
at the end:

.. code-block:: text

   round 1  18,751  5,296  4,726  121  1  0   82 diodes: 2,461 333 259 0   4 diodes: 137 14 15 0
   round 2  18,829  5,124  4,627   50  4  4 0 27 diodes:   872  40  17 0

Routing the whole block again moved timing once more. Round 2's repair met
every endpoint, and its extraction after routing read -0.165 ns on 9
setup endpoints. The electrical pins left after round 2 are the lattice
address driver ``u_lattice_banks/_643_`` (2.92 ns against 2.51 at slow),
which the first round had not flagged, and four drivers over the fanout
limit as OpenROAD counts it.

3. Sign-off
===========

A first sign-off was stopped after nine minutes, once its slack and clocks
checks had passed every item and failed only because their pending rows
had nothing left under them. Commit 24b89c5 removed those rows, and
sign-off and the release run were started again on it, side by side.

``signoff run --record`` ended with this verdict::

    SIGNOFF OPEN htp (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

Every check passed but electrical, which is on the pending list: two pins
over the slew limit at the slow corner in both modes, the lattice address
driver ``u_lattice_banks/_643_`` (``sg13g2_o21ai_1``) at 2.921 ns and its
repeater's input ``wire1494/A`` at 2.924 ns, against 2.507. Routing (6 of
6), antenna, DRC, LVS, IR drop, power, the clocks, the faults (8 of 8), the
goals and the rebuilt views passed. The slacks by mode and corner, in ns,
are listed below.

======  ======  ========  ======
Mode    Corner  Setup     Hold
======  ======  ========  ======
func    slow    +0.029    +0.201
func    typ     +2.606    +0.157
func    fast    +3.706    +0.111
shift   slow    +21.044   +0.201
shift   typ     +24.686   +0.157
shift   fast    +26.745   +0.111
======  ======  ========  ======

The worst setup path runs from ``u_ingress/port_data[8]`` to
``u_curve_green/knot_high[0]`` at the slow corner in functional mode. IR
drop was 0.99 mV (0.08%) on VDD and 1.38 mV (0.12%) on VSS at the
workload's 22.66 mW. Cell area was 878,580 um2 (864,914 in run r26), and
the wire length 3.40 m. runs/signoff.csv is this run's ``--record``
output.

The release run (``signoff run --release``, its own folder) ended::

    SIGNOFF FAIL htp (not signed off): 30 passed; failed: electrical, record; not applicable: frozen, levels

Under ``--release`` nothing may be open, so the pending slew row fails it.
Its record check compared the figures with run r26's ``signoff.csv``,
because it ran beside the recording run, and found setup slack (+0.029
against -0.380 ns) and the excepted endpoints (12,730 against 12,700)
changed. Its DRC ran the main deck only (the kit's extra rules are left
out for a design of over 10,000 cells) and passed.

4. Own checks
=============

``make own-checks`` ran on the same build folder beside the first
sign-off, and gave the following.

.. code-block:: text

   SCAN_SHIFT PASS: 8 chains
   RESET_X PASS
   PASS netlist 6_final.v: no RM_IHPSG13_1P_1024x32
   PASS gds 6_final.gds: no RM_IHPSG13_1P_1024x32
   PASS utilization 56.3%, die_aspect 1.4992, nine macros at their places, keep_outs
   PASS clock_skew: slow, typ and fast corners
   FAIL clock-budget: skew over budget

The skew of ``clk`` is 0.963, 0.610 and 0.406 ns at slow, typical and
fast, against 0.300, 0.200 and 0.135 (``ring_clk`` 0.271, 0.179 and 0.125,
within it). The final region densities are 72.8% in the east region,
71.7% in the south-west band, 24.3% and 25.0% in the pin channels, 23.2%
in the lattice block and 5.0% elsewhere.

5. Not checked
==============

The steps after the ECO stage were run one by one. A first attempt at the
finish through ORFS's ``finish`` target rebuilt synthesis through the tree
in the build folder, because the copied stages were older than the clone's
files, and was stopped in global route. Its results were replaced by the
copied ones where they differed (``3_place.odb``, ``4_1_cts.odb``,
``4_cts.odb``, ``4_cts.sdc``), the ECO databases were untouched, and the
finish was run with ORFS's ``do-`` targets. The stage's own reading after
its second round (-0.165 ns on 9 endpoints, under the flow's constraints
that merge both modes) and sign-off's (+0.029 ns) were not traced to
their endpoints.
