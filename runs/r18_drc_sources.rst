.. ----------------------------------------------------------------------------
.. r18_drc_sources.rst : sources of run r18's non-routing DRC and LVS faults
.. ----------------------------------------------------------------------------

==================================================
r18: where the wells, via and short faults came from
==================================================

Run r18's DRC left 6,506 markers, nearly all of them Metal2 to Metal5
spacing from the one-pass detailed route. Four rules looked different and
were traced to their source in run r18's own files: the KLayout marker
databases of the sign-off run (``drc/*.lyrdb``), the router's report
``5_route_drc.rpt`` and the LVS short list of ``report.json``. Nothing was
run again for this record.

1. NW.b1, 4 markers
===================

Each marker is one strip along the pin edge of an R0 lattice row, 417 um
long, between the NWell of the first standard-cell row below the macros and
the SRAM's own NWell::

    NW.b1  (19.92, 1002.09) to (438.40, 1002.915)    rows b0/b1 lo
    NW.b1  (445.20, 1002.09) to (865.04, 1002.915)
    NW.b1  (19.92, 548.49) to (437.24, 550.235)      rows b2/b3 lo
    NW.b1  (446.36, 548.49) to (863.88, 550.235)

The rule asks for 1.8 um of PWell between NWells of different nets. The
SRAM's NWell reaches 0.225 um below its boundary, and a cell's NWell 0.39 um
above its row. The macros sit at their planned places, off the 3.78 um row
grid, so the last full row below the b0/b1 lo row ends 1.44 um below the
macro and the one below the b2/b3 lo row 2.36 um below it. That leaves 0.83
and 1.75 um of PWell. Fill cells occupy every free site of those rows, so the
strip runs the whole width. The error buffer's row ends 3.74 um away and
passes. The other 260 NW.b1 markers of the wells deck lie inside the SRAM
layouts and are not counted by sign-off.

Fix: rows that end within 2.5 um of a macro's edge are cut
(``flow/tapcell.tcl``, ``cut_rows -halo_width_y 2.5``). This takes one row
under each R0 lattice row and one above the b0/b1 hi row, 12,904 um2 of
rows, of which about 9,700 um2 lie in the pin channels, which held 18% of
cells at global placement.

2. V1.a, 28 markers, and V1.b, 6
================================

Every V1.a marker is the union of two Via1 cuts of one net, offset by less
than a cut, so that the shape is no longer a 0.19 um square. At each of them
the router's report holds an open ``Cut Short`` of that net on Via1, for
example::

    Cut Short  net:u_lane1/_4680_            Via1  at (1763.97, 746.75)
    Cut Short  net:u_ring_node/net2339       Via1  at (907.17, 1052.62)
    Cut Short  net:u_config_regs/_00263_     Via1  at (302.39, 243.63)

They are the router's own unfinished repairs, left by the one-pass cap, and
the same spots carry the M2.c1 endcap markers of the extra deck. No cell or
macro edge is involved. They go with the routing violations.

3. Metal2 off grid, 6 markers
=============================

The six markers are three pairs, each at a Metal2 patch that the router left
with an ``Off Grid`` violation of its own::

    Off Grid  net:u_error_buffer/net4517   Metal2  at (1297.08, 761.78)
    Off Grid  net:u_lane0/_02574_          Metal2  at (1526.52, 663.71)
    Off Grid  net:u_curve_magenta/net2180  Metal2  at (635.16, 164.74)

None is at a pin or a macro edge. They also go with the routing violations.

4. LVS short between VDD and VSS
================================

LVS found 2,274 shorts, one of which joins VDD, VSS and ``net5816``. No
signal net of the router's report touches both supplies. The chain runs
through two signal nets, both with open shorts of the router in the band
under the error buffer, where bins reached 99% of cells::

    Short  VDD                     with u_error_buffer/net6150  Metal3  at (1659.36, 774.90)
    Short  u_error_buffer/net6150  with u_config_regs/net2477   Metal3  at (1659.36, 774.48)
    Short  u_config_regs/net2477   with VSS                     Metal2  at (1621.44, 793.80)

Of the router's open shorts, 178 touch a supply, 166 of them on Metal2. The
short is made by routing, and a route that converges removes it. Whether it
did is read from the LVS check of the next full run.
