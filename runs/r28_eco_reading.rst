.. ----------------------------------------------------------------------------
.. r28_eco_reading.rst : ECO stage's setup reading against sign-off's, run r28
.. ----------------------------------------------------------------------------

===================================================
r28: the ECO stage's setup reading and sign-off's
===================================================

1. Readings
===========

After run r28's second ECO round, the stage's own extraction read setup at
-0.165 ns on 9 endpoints. Sign-off read +0.029 ns at the slow corner in
functional mode on the same layout, ``6_final.odb``, which has the same
checksum as the round's filled output ``5_3_fillcell.odb``. The two
readings disagree by 0.193 ns on the same worst endpoint, reached from the
same startpoint.

Both readings were repeated in scratch OpenROAD sessions at one thread
each. The first took the stage's libraries and ``6_final.odb``,
``5_1_grt.sdc`` and the round's ``eco_2_after`` SPEF at both corners, and
read -0.1645 ns on 9 endpoints. The second took the inputs of sign-off's
own timing script (its exported database and slow SPEF,
``constraints/htp_func.sdc``, on-chip variation, recovery and clock-gating
checks) and read +0.0289 ns, sign-off's figure. Each session was then run
again with one input exchanged. The worst slow-corner setup of each
session is listed below.

==============================  ======================  ================  ==========  ==========  ========
Session                         Cell Liberty            Constraints       SPEF        Setup, ns   Failing
==============================  ======================  ================  ==========  ==========  ========
ECO stage, repeated             PDK 0.1.4               ``5_1_grt.sdc``   stage's     -0.1645     9
Slow corner alone               PDK 0.1.4               ``5_1_grt.sdc``   stage's     -0.1645     9
Constraints exchanged           PDK 0.1.4               ``htp_func.sdc``  stage's     -0.1645     9
Liberty exchanged               platform 0.1.3          ``5_1_grt.sdc``   stage's     +0.0289     0
Capacitance ranges removed      PDK 0.1.4, no ranges    ``5_1_grt.sdc``   stage's     +0.0290     0
Sign-off, repeated              platform 0.1.3          ``htp_func.sdc``  sign-off's  +0.0289     0
==============================  ======================  ================  ==========  ==========  ========

2. Cause
========

The difference is the standard-cell Liberty. The ECO stage reads the PDK's
``libs.ref/sg13g2_stdcell`` views (revision 0.1.4), as the flow's stages
do through ``CELL_LIB`` in ``flow/config.mk``. Sign-off reads the copy in
the ORFS platform, ``flow/platforms/ihp-sg13g2/lib`` (revision 0.1.3). The
SRAM views play no part, since the session without capacitance ranges kept
the kit's SRAM views and still read sign-off's figure.

Revision 0.1.4 gives each of 206 cell pins a rise and fall capacitance
range. The upper end lies on average 11.6% above the nominal capacitance
(median 8.9%) and the lower end 10% below it. Revision 0.1.3 sets every
range to the nominal value. OpenSTA loads late paths with the upper end and
early paths with the lower end, so the stage's reading sees a slower launch
clock and data path and a faster capture clock. The new revision also
changes the delay tables of 10 cells (among them ``sg13g2_o21ai_1`` and
``sg13g2_a21oi_1``, which lie on the worst path), but with the ranges
removed its reading came within 0.2 ps of sign-off's on every endpoint in
section 3.

On the worst endpoint the 0.193 ns splits as follows. The launch clock
arrives 0.018 ns later, the 26 stages of the data path take 0.152 ns
longer, the capture clock arrives 0.022 ns earlier and the setup time is
0.001 ns longer. Most stages lose 4 to 12 ps on loads up to 10% larger
(``u_curve_green/_1199_`` drives 11.1 fF against 10.2). The same lines of
both reports show it, the stage's reading first.

.. code-block:: text

   ECO stage, PDK 0.1.4
               0.0869    0.0026    3.0314 ^ u_ingress/port_data[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     0.0111    0.1780    0.2028    4.7603 ^ u_curve_green/_1199_/Y (sg13g2_nor2b_1)
     0.1453    0.7485    0.7788    9.9600 v u_curve_green/fanout1845/X (sg13g2_buf_1)
               0.0371    0.0012   12.7707 ^ u_curve_green/knot_low[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  -0.1645   slack (VIOLATED)

   Sign-off inputs, platform 0.1.3
               0.0849    0.0025    3.0133 ^ u_ingress/port_data[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     0.0102    0.1667    0.1910    4.7091 ^ u_curve_green/_1199_/Y (sg13g2_nor2b_1)
     0.1435    0.7390    0.7710    9.8223 v u_curve_green/fanout1845/X (sg13g2_buf_1)
               0.0379    0.0013   12.7925 ^ u_curve_green/knot_low[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                   0.0289   slack (MET)

The paths from ``u_tetra_interp/out_inks[15]`` into ``u_curve_magenta``
lose 0.25 ns in the same way, under 0.01 ns at each of their 32 stages.

3. Endpoints
============

The stage's nine failing endpoints and the next ones are listed below in
ns, with the stage's reading, sign-off's, the stage's Liberty under the
functional constraints and the platform's Liberty under the flow's
constraints. Register suffixes (such as ``$_DFF_PN0_``) are left out, and
every endpoint is a D pin.

=======================================  ==================================================  =======  ========  =========  =========  ==================
Endpoint                                 Launched by                                         ECO      Sign-off  Func SDC,  Platform   Cause
                                                                                                                PDK cells  cells,
                                                                                                                           flow SDC
=======================================  ==================================================  =======  ========  =========  =========  ==================
``u_curve_green/knot_low[1]``            ``u_ingress/port_data[8]``                          -0.1645  +0.0289   -0.1645    +0.0289    Capacitance ranges
``u_curve_magenta/knot_high[0]``         ``u_tetra_interp/out_inks[15]``                     -0.1435  +0.1113   -0.1434    +0.1113    Capacitance ranges
``u_curve_green/knot_high[0]``           ``u_ingress/port_data[8]``                          -0.1314  +0.0515   -0.1314    +0.0515    Capacitance ranges
``u_curve_green/knot_high[1]``           ``u_ingress/port_data[8]``                          -0.1235  +0.0698   -0.1235    +0.0698    Capacitance ranges
``u_curve_green/knot_low[0]``            ``u_ingress/port_data[8]``                          -0.1158  +0.0666   -0.1158    +0.0666    Capacitance ranges
``u_curve_magenta/knot_low[0]``          ``u_tetra_interp/out_inks[15]``                     -0.0445  +0.2104   -0.0444    +0.2103    Capacitance ranges
``u_curve_magenta/knot_high[5]``         ``u_tetra_interp/out_inks[15]``                     -0.0309  +0.2235   -0.0308    +0.2234    Capacitance ranges
``u_curve_green/knot_high[3]``           ``u_ingress/port_data[8]``                          -0.0137  +0.2262   -0.0137    +0.2262    Capacitance ranges
``u_curve_green/knot_low[3]``            ``u_ingress/port_data[8]``                          -0.0011  +0.2389   -0.0011    +0.2389    Capacitance ranges
``u_curve_magenta/knot_high[2]``         ``u_tetra_interp/out_inks[15]``                     +0.0006  +0.2461   +0.0006    +0.2461    Capacitance ranges
``u_curve_green/knot_high[6]``           ``u_ingress/port_data[8]``                          +0.0021  +0.2019   +0.0021    +0.2019    Capacitance ranges
``u_config_regs/response_data[1]``       ``u_config_regs/operation_address[6]``              +0.2060  +0.2981   +0.2060    +0.2981    Capacitance ranges
``u_lattice_banks/capture[0].word[27]``  ``u_lattice_banks/lattice_b0_lo/macro/A_DOUT[27]``  +0.3234  +0.3485   +0.3234    +0.3485    Capacitance ranges
=======================================  ==================================================  =======  ========  =========  =========  ==================

4. Parasitics and constraints
=============================

The parasitics are the same. Both extraction logs give 301,207 RC
segments, 56,702 nets, 357,906 resistors and 544,288 coupling
capacitors, both slow SPEF files carry ``*C_UNIT 1.12 PF``, and their net
sections are identical line for line. The files differ only in the name
map, where the stage writes 1,418 clock-tree net names with an escaped
slash and sign-off, which renames them on export, writes them plain with
``|`` as divider. Both sessions left the same 318 drivers without
parasitics. Sign-off's extraction script sets its own via resistances on
the cut layers, yet no resistance in its SPEF differs from the stage's.

The constraints move no endpoint in section 3 by more than 0.1 ps. Over
all 19,186 endpoints that both readings time, ``5_1_grt.sdc`` and
``htp_func.sdc`` agree within 1 ps on 19,066, with either Liberty. The
other 120 start or end at ports. ``5_1_grt.sdc`` fixes each clock's port
delays to one register's clock pin (``u_curve_cyan/knot_low[3]`` for
``clk``), where ``htp_func.sdc`` counts them from the mean arrival on the
final layout. Inputs of ``clk`` therefore read 0.098 ns worse and its
outputs 0.098 ns better, and those of ``ring_clk`` 0.021 ns. The least
slack among them is +0.38 ns in the stage's reading. The flow's
constraints leave ``scan_en`` free, so they also time 6,315 scan-enable
pins that the functional mode holds at 0 (worst +0.41 ns). Loading the
fast corner beside the slow one changed no figure.

Under the flow's constraints the PDK's revision lowers setup slack on
25,488 of 25,501 endpoints, by 0.075 ns on average and by up to 0.370 ns
(``u_lane0/g_ink[0].share3_reg[0]``, +1.040 against +1.410 ns).

5. Consequence
==============

The stage's -0.165 ns is not a miss under sign-off's Liberty, and sign-off's
+0.029 ns stands as the run's figure. Every flow step that repairs timing
aims at slacks that lie 0.08 ns below sign-off's on average and up to 0.37
ns below on this layout, so it repairs more than sign-off asks for. The
specification, section 9.1, takes the flow's extracted slack to lie within
about 25 ps of sign-off's. On this layout the Liberty alone puts the worst
endpoint 0.193 ns below it.

No file was changed. Reading the platform's Liberty in the flow would make
its readings sign-off's, and keeping the PDK's revision keeps its ranges as
extra margin.

6. Not checked
==============

Hold was not traced by endpoint. The stage read +0.085 ns over both
corners (``u_config_regs/spare_address[13]``), sign-off +0.111 ns at the
fast corner, and the platform's Liberty under the flow's constraints
+0.106 ns at ``scan_out[0]``, whose output delay counts from the fixed
clock pin. Shift mode and setup at the typical and fast corners were not
compared. Which Liberty revision models the cells better was not judged,
and the 10 cells with new delay tables were not examined beyond the paths
above. The scratch sessions ran outside the repository and their script is
not kept.
