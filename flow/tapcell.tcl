# ----------------------------------------------------------------------------
# tapcell.tcl : rows cut around the macros
# ----------------------------------------------------------------------------

# The kit needs no tap cells. Rows end a side halo away from each macro, so
# that no thin row is left between macros or between a macro and the core
# edge. Halos behind the macros are placement blockages (macro_place.tcl).
# Rows that end within 2.5 um of a macro's edge are cut as well. A cell's
# NWell there leaves less than the 1.8 um of PWell that rule NW.b1 asks
# between it and the SRAM's own NWell, which runs 0.225 um outside the
# macro (run r18: 4 markers, one along the pin edge of each R0 lattice
# macro in the two R0 rows).
cut_rows -halo_width_x $::env(MACRO_SIDE_HALO) -halo_width_y 2.5
