.. ----------------------------------------------------------------------------
.. memory_map.rst : HTP macro shapes, addresses and places
.. ----------------------------------------------------------------------------

==================
HTP memory map
==================

HTP holds nine single-port SRAM macros of the IHP SG13G2 kit. The lattice
of 4,096 nodes sits in four banks keyed by (i + j + k) mod 4, and each bank
is split by address over two 512x32 macros, with i < 8 in the lo macro and
i >= 8 in the hi macro. The error buffer holds the lane-1 error sums of one
line, two columns per word. The withdrawn 1024x32 shape is not used, and
the build reads the macros from its own view of the kit without it.

Every macro has ``A_DLY`` tied to 1, ``A_BM`` to all ones and its BIST
inputs to 0. ``A_MEN`` is forced low while ``scan_mode`` is high. The ring
reads and writes every word (HTP interface specification, section 4).

1. Shapes and addresses
=======================

The macros and their address splits are listed below. A lattice node
p = 256i + 16j + k lies in bank (i + j + k) mod 4 at macro address
{i[2:0], j, k[3:2]}, and w is an error buffer word (column / 2).

=============  ================================  ===============  ==================  ==================
Instance       Shape                             Size (um)        Contents            Ring bytes
=============  ================================  ===============  ==================  ==================
lattice_b0_lo  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  bank 0, i < 8       0x4000 + 4p + ink
lattice_b1_lo  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  bank 1, i < 8       0x4000 + 4p + ink
lattice_b2_lo  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  bank 2, i < 8       0x4000 + 4p + ink
lattice_b3_lo  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  bank 3, i < 8       0x4000 + 4p + ink
lattice_b0_hi  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  bank 0, i >= 8      0x4000 + 4p + ink
lattice_b1_hi  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  bank 1, i >= 8      0x4000 + 4p + ink
lattice_b2_hi  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  bank 2, i >= 8      0x4000 + 4p + ink
lattice_b3_hi  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  bank 3, i >= 8      0x4000 + 4p + ink
error_buffer   RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46  columns 2w, 2w + 1  0x8000 + 8w + byte
=============  ================================  ===============  ==================  ==================

A lattice word holds C, M, Y and K of one node in bytes 0 to 3. An error
buffer word holds C, M, Y and K of column 2w in bytes 0 to 3 and of column
2w + 1 in bytes 4 to 7, as signed bytes.

2. Placement
============

The places below are those of the final database of run r35 (the patch
step of commit ae4d19b on run r34's database of commit 9eff9c0). They were
read from it with ``flow/memory_map.tcl``, which prints each macro's
master, size, lower-left corner after orientation, orientation,
pin edge and placement status:

.. code-block:: sh

   MAP_ODB=<build>/results/ihp-sg13g2/htp/base/6_final.odb \
       openroad -no_init -exit flow/memory_map.tcl

Coordinates are in um from the core's south-west corner, which lies at
x 20.16, y 22.68 um of the die (die 1,823 x 1,216 um, core 1,782.72 x
1,171.80 um). Every macro is LOCKED. The kit's macros have all signal pins
on their bottom edge in R0, so MX puts them on top.

=============  ===================================  ======  ======  ======  =========
Instance       Hierarchical name                    x       y       Orient  Pin edge
=============  ===================================  ======  ======  ======  =========
lattice_b0_lo  u_lattice_banks/lattice_b0_lo/macro    0.00  980.46  R0      south
lattice_b1_lo  u_lattice_banks/lattice_b1_lo/macro  426.64  980.46  R0      south
lattice_b0_hi  u_lattice_banks/lattice_b0_hi/macro    0.00  719.12  MX      north
lattice_b1_hi  u_lattice_banks/lattice_b1_hi/macro  426.64  719.12  MX      north
lattice_b2_lo  u_lattice_banks/lattice_b2_lo/macro    0.00  520.22  R0      south
lattice_b3_lo  u_lattice_banks/lattice_b3_lo/macro  426.64  520.22  R0      south
lattice_b2_hi  u_lattice_banks/lattice_b2_hi/macro    0.00  258.88  MX      north
lattice_b3_hi  u_lattice_banks/lattice_b3_hi/macro  426.64  258.88  MX      north
error_buffer   u_error_buffer/error_buffer/macro    998.24  835.34  R0      south
=============  ===================================  ======  ======  ======  =========

The lattice block sits flush with the core's west and north edges and the
error buffer in its north-east corner. The b0/b1 rows face each other
across pin channel 1 (y 910.46 to 980.46) and the b2/b3 rows across pin
channel 2 (y 450.22 to 520.22), both 70 um high. The hi row of b0/b1 and
the lo row of b2/b3 face each other with their back edges 7.56 um apart
(y 711.56 to 719.12), and the two macros of a row are 10 um apart. The error buffer's pins face south onto the lanes.

The halos are hard placement blockages written by ``flow/macro_place.tcl``,
10 um wide at the sides and along the back edge of each macro, and none
along a pin edge or a core edge. The database carries no instance halos.
Rows within 2.5 um of any macro edge are cut (``flow/tapcell.tcl``), so
the first row below a pin edge lies 3.4 to 6.2 um from it.
