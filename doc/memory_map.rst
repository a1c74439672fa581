.. ----------------------------------------------------------------------------
.. memory_map.rst : HTP macro shapes, addresses and places
.. ----------------------------------------------------------------------------

==================
HTP memory map
==================

HTP holds nine single-port SRAM macros of the IHP SG13G2 kit. The lattice
of 4,096 nodes sits in four banks keyed by (i + j + k) mod 4, and each bank
is split by address over two 512x32 macros: i < 8 in the lo macro and
i >= 8 in the hi macro. The error buffer holds the lane-1 error sums of one
line, two columns per word. The withdrawn 1024x32 shape is not used, and
the build reads the macros from its own view of the kit without it.

Every macro has ``A_DLY`` tied to 1, ``A_BM`` to all ones and its BIST
inputs to 0. ``A_MEN`` is forced low in test mode. The ring reads and writes
every word (HTP interface specification, section 4).

1. Shapes and addresses
=======================

The macros and their address splits are listed below. A lattice node p =
256i + 16j + k lies in bank (i + j + k) mod 4 at macro address
{i[2:0], j, k[3:2]}, and w is an error buffer word.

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

The places below are the lower-left corners of the macros after
orientation, in um from the core's south-west corner, for the core of
1,782.72 x 1,171.80 um (die 1,823 x 1,216 um). The lattice block sits flush
with the core's north and west edges and the error buffer in its north-east
corner, and the floorplan script derives the places from the core's edges.
The kit's macros have every signal pin on their bottom edge in R0, so MX
puts the pins on top. Each lattice pin
channel (70 um) is faced by the two rows beside it.

=============  ===================================  ======  ======  ======  ============
Instance       Hierarchical name                    x       y       Orient  Pins face
=============  ===================================  ======  ======  ======  ============
lattice_b0_lo  u_lattice_banks/lattice_b0_lo/macro  0.00    980.46  R0      channel 1
lattice_b1_lo  u_lattice_banks/lattice_b1_lo/macro  426.64  980.46  R0      channel 1
lattice_b0_hi  u_lattice_banks/lattice_b0_hi/macro  0.00    719.12  MX      channel 1
lattice_b1_hi  u_lattice_banks/lattice_b1_hi/macro  426.64  719.12  MX      channel 1
lattice_b2_lo  u_lattice_banks/lattice_b2_lo/macro  0.00    527.78  R0      channel 2
lattice_b3_lo  u_lattice_banks/lattice_b3_lo/macro  426.64  527.78  R0      channel 2
lattice_b2_hi  u_lattice_banks/lattice_b2_hi/macro  0.00    266.44  MX      channel 2
lattice_b3_hi  u_lattice_banks/lattice_b3_hi/macro  426.64  266.44  MX      channel 2
error_buffer   u_error_buffer/error_buffer/macro    998.24  835.34  R0      south, lanes
=============  ===================================  ======  ======  ======  ============

Channel 1 lies at y 910.46 to 980.46 and channel 2 at y 457.78 to 527.78.
The macros are 10 um apart in x. Halos are 10 um at the sides and none
along a pin channel. The places are snapped to the manufacturing grid by
the floorplan script, which reports any shift.
