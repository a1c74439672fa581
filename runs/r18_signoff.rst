.. ----------------------------------------------------------------------------
.. r18_signoff.rst : clean-checkout make signoff
.. ----------------------------------------------------------------------------

================================
r18: clean-checkout make signoff
================================

Commit fd87a51 was cloned into an empty folder, with ``build/`` empty, and
``make signoff SIGNOFF_ARGS=--record`` ran from synthesis through scan
stitching, the clock tree, global and detailed routing (one pass), fill,
GDS, the hand-off views, ``signoff run signoff/htp.toml`` (every check,
both modes, slow, typical and fast corners) and the own checks. It took
139 minutes at 8 threads and ended with exit status 0. The picture is
runs/r18_final.png.

.. code-block:: text

   SIGNOFF OPEN htp (not signed off): 22 passed; open: routing, antenna, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

The flow's figures before sign-off were these.

.. code-block:: text

   global route      0 overflow, setup +0.065 ns and hold +0.050 ns after repair
   detailed route    pass 0, 33,699 router violations
   cell area         887,604 um2 placed (668,528 um2 synthesized)

Sign-off and the own checks gave the following.

.. code-block:: text

   routing           15,821 checker violations (Metal2 spacing 6,594, Metal2 shorts 6,289,
                     Metal3 shorts 1,893)
   antenna           9 nets over the ratio (worst 348 against 200)
   IR drop           0.091% on VDD, 0.151% on VSS (feed points of signoff/htp.sources.toml)
   LVS               2,274 shorts, one between VDD and VSS; no opens
   DRC               6,506 markers in 13 rules (M2.b 6,119, M4.b 131, M3.b 110)
   power             24.66 mW on the workload, typical corner
   clock slew        15 clock pins over 150 ps at typical (worst 173 ps)
   scan shift        8 chains pass on the final netlist; a cut chain 0 fails
   reset             four-state simulation passes
   withdrawn macro   none in the netlist or the GDS
   floorplan         every item met, 8 chains of 6,219 flops
   clock, slow       clk 2.119 to 2.859 ns (skew 0.740), ring_clk 0.950 to 1.055 ns (0.105)
   clock, typical    clk 1.375 to 1.853 ns (skew 0.478), ring_clk 0.609 to 0.687 ns (0.078)
   clock, fast       clk 0.943 to 1.273 ns (skew 0.331), ring_clk 0.413 to 0.469 ns (0.056)

The worst paths in sign-off's timing reports are listed below by mode and
corner (slack in ns).

=====  ======  =====  ========  ================================================================
Mode   Corner  Check  Slack     Path
=====  ======  =====  ========  ================================================================
func   slow    setup  -2.396    u_tetra_interp/out_inks[31] to u_curve_black/knot_high[2]
func   slow    hold   -0.028    u_lattice_banks/out_fractions[4] to a knot register's scan input
func   typ     setup  +2.190    dot_ready to u_egress/port_word[14]
func   typ     hold   -0.021    u_lattice_banks/out_fractions[4] to a knot register's scan input
func   fast    setup  +3.520    dot_ready to u_egress/port_word[14]
func   fast    hold   -0.019    u_lattice_banks/out_fractions[4] to a knot register's scan input
shift  slow    setup  +19.441   rst_n to u_error_buffer/low_half[2]
shift  slow    hold   -0.028    u_lattice_banks/out_fractions[4] to a knot register's scan input
shift  typ     setup  +23.746   rst_n to u_error_buffer/low_half[2]
shift  typ     hold   -0.021    u_lattice_banks/out_fractions[4] to a knot register's scan input
shift  fast    setup  +26.195   rst_n to u_error_buffer/low_half[2]
shift  fast    hold   -0.019    u_lattice_banks/out_fractions[4] to a knot register's scan input
=====  ======  =====  ========  ================================================================

The knot register is ``u_config_regs/ink_registers[1].knot_register[18].value[6]``,
and the miss is one scan link whose capture clock arrives late. The setup
miss at the slow corner covers 176 endpoints (TNS 144.5 ns), and 161 pins
break the slew limit there, as in run r14: one routing pass leaves
detours on nets that repair had sized for shorter wires. The three largest
classes of violation are Metal2 spacing (6,594), Metal2 shorts (6,289) and
Metal3 shorts (1,893).

Against run r14, the smaller clock tree (run r15) took 22,800 um2 off the
cells and 2.4 mW off the power. Of the 15 clock pins over the slew limit
(6 in run r14), the worst, ``u_lattice_banks/out_sol``, hangs from the
branch buffer at the lattice block's east edge described in run r17's
record. The other 14 were not traced. Every miss is a row of signoff/pending, and
runs/signoff.csv holds this run's figures, written by ``signoff run
--record``.
