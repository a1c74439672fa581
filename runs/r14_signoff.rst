.. ----------------------------------------------------------------------------
.. r14_signoff.rst : first sign-off run on a routed database
.. ----------------------------------------------------------------------------

==========================================
r14: first sign-off run on a routed database
==========================================

Run r12's global-routed database (commit 7b8d4dd, identical to that of the
clean-checkout run) was routed with one detailed pass and no antenna rounds
after it, filled and streamed to GDS (``make finish`` with the settings of
commit 6e1dffb, 8 threads), and judged with ``signoff run signoff/htp.toml
-D work=...`` (every check, both modes, slow, typical and fast corners) and
the own checks of ``make signoff``. The picture is runs/r14_final.png.

.. code-block:: text

   detailed route    pass 0, 35,890 router violations; 16,158 by sign-off's checker
   antenna           13 nets over the ratio (worst 309 against 200)
   IR drop           0.09% on VDD, 0.10% on VSS (feed points of signoff/htp.sources.toml)
   scan shift        8 chains pass on the final netlist; a cut chain 0 fails
   clock, slow       clk 1.949 to 2.647 ns (skew 0.698), ring_clk 0.905 to 1.072 ns (0.167)
   clock, fast       clk 0.889 to 1.250 ns (skew 0.361), ring_clk 0.400 to 0.474 ns (0.074)
   LVS               2,231 shorts, one between VDD and VSS
   DRC               6,879 markers in 12 rules (M2.b 6,389, M4.b 186, M3.b 166)
   power             27.0 mW on the workload

The worst paths listed in sign-off's timing reports are these, by mode and
corner (slack in ns).

=====  =====  =====  ========  ===================================================================
Mode   Corner Check  Slack     Path
=====  =====  =====  ========  ===================================================================
func   slow   setup  -3.059    u_curve_cyan/out_sol to u_error_buffer/carried_copy[3].select[5]
func   slow   hold   +0.189    u_lattice_banks/out_fractions[12] to a knot register (scan link)
func   typ    setup  +2.077    dot_ready to u_egress/port_word[7]
func   typ    hold   +0.068    u_config_regs/lattice_write_data[0] to lattice_b1_hi A_DIN[0]
func   fast   setup  +3.442    dot_ready to u_egress/port_word[7]
func   fast   hold   -0.020    u_config_regs/lattice_write_data[0] to lattice_b1_hi A_DIN[0]
shift  slow   setup  +18.871   rst_n to u_error_buffer/ebuf_read_data[47]
shift  slow   hold   +0.189    u_lattice_banks/out_fractions[12] to a knot register (scan link)
shift  typ    setup  +23.396   rst_n to u_error_buffer/ebuf_read_data[47]
shift  typ    hold   +0.116    u_lattice_banks/out_fractions[12] to a knot register (scan link)
shift  fast   setup  +25.971   rst_n to u_error_buffer/ebuf_read_data[47]
shift  fast   hold   +0.055    u_lane0/g_ink[3].carry[1] to u_egress/departed
=====  =====  =====  ========  ===================================================================

The setup miss at the slow corner is new after detailed routing: global
route had left +0.066 ns. Its path runs through minimum-size cells that
drive 60 to 100 fF each (a NOR3 of 1.95 ns), and 166 pins break the slew
limit, so the one-pass routing's detours load nets that repair sized for
shorter wires. The largest classes of violation are Metal2 spacing
(6,887), Metal2 shorts (6,206) and Metal3 shorts (1,754).

Five crossings had no entry: the Gray pointers' top bits, which synthesis
keeps as the binary pointers' top bits, and the ring clear request, which
the netlist names after its port ``ring_crossing_clear``. The entries were
added, and the crossings check alone then passed on this netlist. Checks
that had only failed on an out-of-date pending row were taken off the
pending list.
