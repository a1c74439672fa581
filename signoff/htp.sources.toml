# ------------------------------------------------------------------------------
# htp.sources.toml : IR-drop feed points, written by scripts/ir_sources.tcl
# ------------------------------------------------------------------------------

# Crossings of the block's TopMetal1 straps in 2_floorplan.odb with chip
# TopMetal2 straps assumed every 75 um, VDD and VSS alternating, centred
# on the 1823 x 1216 um die.

[power]
sources.VDD = [
    ["TopMetal1",    71.560,    45.500],
    ["TopMetal1",    71.560,   195.500],
    ["TopMetal1",    71.560,   345.500],
    ["TopMetal1",    71.560,   495.500],
    ["TopMetal1",    71.560,   645.500],
    ["TopMetal1",    71.560,   795.500],
    ["TopMetal1",    71.560,   945.500],
    ["TopMetal1",    71.560,  1095.500],
    ["TopMetal1",   147.160,    45.500],
    ["TopMetal1",   147.160,   195.500],
    ["TopMetal1",   147.160,   345.500],
    ["TopMetal1",   147.160,   495.500],
    ["TopMetal1",   147.160,   645.500],
    ["TopMetal1",   147.160,   795.500],
    ["TopMetal1",   147.160,   945.500],
    ["TopMetal1",   147.160,  1095.500],
    ["TopMetal1",   222.760,    45.500],
    ["TopMetal1",   222.760,   195.500],
    ["TopMetal1",   222.760,   345.500],
    ["TopMetal1",   222.760,   495.500],
    ["TopMetal1",   222.760,   645.500],
    ["TopMetal1",   222.760,   795.500],
    ["TopMetal1",   222.760,   945.500],
    ["TopMetal1",   222.760,  1095.500],
    ["TopMetal1",   298.360,    45.500],
    ["TopMetal1",   298.360,   195.500],
    ["TopMetal1",   298.360,   345.500],
    ["TopMetal1",   298.360,   495.500],
    ["TopMetal1",   298.360,   645.500],
    ["TopMetal1",   298.360,   795.500],
    ["TopMetal1",   298.360,   945.500],
    ["TopMetal1",   298.360,  1095.500],
    ["TopMetal1",   373.960,    45.500],
    ["TopMetal1",   373.960,   195.500],
    ["TopMetal1",   373.960,   345.500],
    ["TopMetal1",   373.960,   495.500],
    ["TopMetal1",   373.960,   645.500],
    ["TopMetal1",   373.960,   795.500],
    ["TopMetal1",   373.960,   945.500],
    ["TopMetal1",   373.960,  1095.500],
    ["TopMetal1",   449.560,    45.500],
    ["TopMetal1",   449.560,   195.500],
    ["TopMetal1",   449.560,   345.500],
    ["TopMetal1",   449.560,   495.500],
    ["TopMetal1",   449.560,   645.500],
    ["TopMetal1",   449.560,   795.500],
    ["TopMetal1",   449.560,   945.500],
    ["TopMetal1",   449.560,  1095.500],
    ["TopMetal1",   525.160,    45.500],
    ["TopMetal1",   525.160,   195.500],
    ["TopMetal1",   525.160,   345.500],
    ["TopMetal1",   525.160,   495.500],
    ["TopMetal1",   525.160,   645.500],
    ["TopMetal1",   525.160,   795.500],
    ["TopMetal1",   525.160,   945.500],
    ["TopMetal1",   525.160,  1095.500],
    ["TopMetal1",   600.760,    45.500],
    ["TopMetal1",   600.760,   195.500],
    ["TopMetal1",   600.760,   345.500],
    ["TopMetal1",   600.760,   495.500],
    ["TopMetal1",   600.760,   645.500],
    ["TopMetal1",   600.760,   795.500],
    ["TopMetal1",   600.760,   945.500],
    ["TopMetal1",   600.760,  1095.500],
    ["TopMetal1",   676.360,    45.500],
    ["TopMetal1",   676.360,   195.500],
    ["TopMetal1",   676.360,   345.500],
    ["TopMetal1",   676.360,   495.500],
    ["TopMetal1",   676.360,   645.500],
    ["TopMetal1",   676.360,   795.500],
    ["TopMetal1",   676.360,   945.500],
    ["TopMetal1",   676.360,  1095.500],
    ["TopMetal1",   751.960,    45.500],
    ["TopMetal1",   751.960,   195.500],
    ["TopMetal1",   751.960,   345.500],
    ["TopMetal1",   751.960,   495.500],
    ["TopMetal1",   751.960,   645.500],
    ["TopMetal1",   751.960,   795.500],
    ["TopMetal1",   751.960,   945.500],
    ["TopMetal1",   751.960,  1095.500],
    ["TopMetal1",   827.560,    45.500],
    ["TopMetal1",   827.560,   195.500],
    ["TopMetal1",   827.560,   345.500],
    ["TopMetal1",   827.560,   495.500],
    ["TopMetal1",   827.560,   645.500],
    ["TopMetal1",   827.560,   795.500],
    ["TopMetal1",   827.560,   945.500],
    ["TopMetal1",   827.560,  1095.500],
    ["TopMetal1",   903.160,    45.500],
    ["TopMetal1",   903.160,   195.500],
    ["TopMetal1",   903.160,   345.500],
    ["TopMetal1",   903.160,   495.500],
    ["TopMetal1",   903.160,   645.500],
    ["TopMetal1",   903.160,   795.500],
    ["TopMetal1",   903.160,   945.500],
    ["TopMetal1",   903.160,  1095.500],
    ["TopMetal1",   978.760,    45.500],
    ["TopMetal1",   978.760,   195.500],
    ["TopMetal1",   978.760,   345.500],
    ["TopMetal1",   978.760,   495.500],
    ["TopMetal1",   978.760,   645.500],
    ["TopMetal1",   978.760,   795.500],
    ["TopMetal1",   978.760,   945.500],
    ["TopMetal1",   978.760,  1095.500],
    ["TopMetal1",  1054.360,    45.500],
    ["TopMetal1",  1054.360,   195.500],
    ["TopMetal1",  1054.360,   345.500],
    ["TopMetal1",  1054.360,   495.500],
    ["TopMetal1",  1054.360,   645.500],
    ["TopMetal1",  1054.360,   795.500],
    ["TopMetal1",  1054.360,   945.500],
    ["TopMetal1",  1054.360,  1095.500],
    ["TopMetal1",  1129.960,    45.500],
    ["TopMetal1",  1129.960,   195.500],
    ["TopMetal1",  1129.960,   345.500],
    ["TopMetal1",  1129.960,   495.500],
    ["TopMetal1",  1129.960,   645.500],
    ["TopMetal1",  1129.960,   795.500],
    ["TopMetal1",  1129.960,   945.500],
    ["TopMetal1",  1129.960,  1095.500],
    ["TopMetal1",  1205.560,    45.500],
    ["TopMetal1",  1205.560,   195.500],
    ["TopMetal1",  1205.560,   345.500],
    ["TopMetal1",  1205.560,   495.500],
    ["TopMetal1",  1205.560,   645.500],
    ["TopMetal1",  1205.560,   795.500],
    ["TopMetal1",  1205.560,   945.500],
    ["TopMetal1",  1205.560,  1095.500],
    ["TopMetal1",  1281.160,    45.500],
    ["TopMetal1",  1281.160,   195.500],
    ["TopMetal1",  1281.160,   345.500],
    ["TopMetal1",  1281.160,   495.500],
    ["TopMetal1",  1281.160,   645.500],
    ["TopMetal1",  1281.160,   795.500],
    ["TopMetal1",  1281.160,   945.500],
    ["TopMetal1",  1281.160,  1095.500],
    ["TopMetal1",  1356.760,    45.500],
    ["TopMetal1",  1356.760,   195.500],
    ["TopMetal1",  1356.760,   345.500],
    ["TopMetal1",  1356.760,   495.500],
    ["TopMetal1",  1356.760,   645.500],
    ["TopMetal1",  1356.760,   795.500],
    ["TopMetal1",  1356.760,   945.500],
    ["TopMetal1",  1356.760,  1095.500],
    ["TopMetal1",  1432.360,    45.500],
    ["TopMetal1",  1432.360,   195.500],
    ["TopMetal1",  1432.360,   345.500],
    ["TopMetal1",  1432.360,   495.500],
    ["TopMetal1",  1432.360,   645.500],
    ["TopMetal1",  1432.360,   795.500],
    ["TopMetal1",  1432.360,   945.500],
    ["TopMetal1",  1432.360,  1095.500],
    ["TopMetal1",  1507.960,    45.500],
    ["TopMetal1",  1507.960,   195.500],
    ["TopMetal1",  1507.960,   345.500],
    ["TopMetal1",  1507.960,   495.500],
    ["TopMetal1",  1507.960,   645.500],
    ["TopMetal1",  1507.960,   795.500],
    ["TopMetal1",  1507.960,   945.500],
    ["TopMetal1",  1507.960,  1095.500],
    ["TopMetal1",  1583.560,    45.500],
    ["TopMetal1",  1583.560,   195.500],
    ["TopMetal1",  1583.560,   345.500],
    ["TopMetal1",  1583.560,   495.500],
    ["TopMetal1",  1583.560,   645.500],
    ["TopMetal1",  1583.560,   795.500],
    ["TopMetal1",  1583.560,   945.500],
    ["TopMetal1",  1583.560,  1095.500],
    ["TopMetal1",  1659.160,    45.500],
    ["TopMetal1",  1659.160,   195.500],
    ["TopMetal1",  1659.160,   345.500],
    ["TopMetal1",  1659.160,   495.500],
    ["TopMetal1",  1659.160,   645.500],
    ["TopMetal1",  1659.160,   795.500],
    ["TopMetal1",  1659.160,   945.500],
    ["TopMetal1",  1659.160,  1095.500],
    ["TopMetal1",  1734.760,    45.500],
    ["TopMetal1",  1734.760,   195.500],
    ["TopMetal1",  1734.760,   345.500],
    ["TopMetal1",  1734.760,   495.500],
    ["TopMetal1",  1734.760,   645.500],
    ["TopMetal1",  1734.760,   795.500],
    ["TopMetal1",  1734.760,   945.500],
    ["TopMetal1",  1734.760,  1095.500],
]
sources.VSS = [
    ["TopMetal1",    33.760,   120.500],
    ["TopMetal1",    33.760,   270.500],
    ["TopMetal1",    33.760,   420.500],
    ["TopMetal1",    33.760,   570.500],
    ["TopMetal1",    33.760,   720.500],
    ["TopMetal1",    33.760,   870.500],
    ["TopMetal1",    33.760,  1020.500],
    ["TopMetal1",    33.760,  1170.500],
    ["TopMetal1",   109.360,   120.500],
    ["TopMetal1",   109.360,   270.500],
    ["TopMetal1",   109.360,   420.500],
    ["TopMetal1",   109.360,   570.500],
    ["TopMetal1",   109.360,   720.500],
    ["TopMetal1",   109.360,   870.500],
    ["TopMetal1",   109.360,  1020.500],
    ["TopMetal1",   109.360,  1170.500],
    ["TopMetal1",   184.960,   120.500],
    ["TopMetal1",   184.960,   270.500],
    ["TopMetal1",   184.960,   420.500],
    ["TopMetal1",   184.960,   570.500],
    ["TopMetal1",   184.960,   720.500],
    ["TopMetal1",   184.960,   870.500],
    ["TopMetal1",   184.960,  1020.500],
    ["TopMetal1",   184.960,  1170.500],
    ["TopMetal1",   260.560,   120.500],
    ["TopMetal1",   260.560,   270.500],
    ["TopMetal1",   260.560,   420.500],
    ["TopMetal1",   260.560,   570.500],
    ["TopMetal1",   260.560,   720.500],
    ["TopMetal1",   260.560,   870.500],
    ["TopMetal1",   260.560,  1020.500],
    ["TopMetal1",   260.560,  1170.500],
    ["TopMetal1",   336.160,   120.500],
    ["TopMetal1",   336.160,   270.500],
    ["TopMetal1",   336.160,   420.500],
    ["TopMetal1",   336.160,   570.500],
    ["TopMetal1",   336.160,   720.500],
    ["TopMetal1",   336.160,   870.500],
    ["TopMetal1",   336.160,  1020.500],
    ["TopMetal1",   336.160,  1170.500],
    ["TopMetal1",   411.760,   120.500],
    ["TopMetal1",   411.760,   270.500],
    ["TopMetal1",   411.760,   420.500],
    ["TopMetal1",   411.760,   570.500],
    ["TopMetal1",   411.760,   720.500],
    ["TopMetal1",   411.760,   870.500],
    ["TopMetal1",   411.760,  1020.500],
    ["TopMetal1",   411.760,  1170.500],
    ["TopMetal1",   487.360,   120.500],
    ["TopMetal1",   487.360,   270.500],
    ["TopMetal1",   487.360,   420.500],
    ["TopMetal1",   487.360,   570.500],
    ["TopMetal1",   487.360,   720.500],
    ["TopMetal1",   487.360,   870.500],
    ["TopMetal1",   487.360,  1020.500],
    ["TopMetal1",   487.360,  1170.500],
    ["TopMetal1",   562.960,   120.500],
    ["TopMetal1",   562.960,   270.500],
    ["TopMetal1",   562.960,   420.500],
    ["TopMetal1",   562.960,   570.500],
    ["TopMetal1",   562.960,   720.500],
    ["TopMetal1",   562.960,   870.500],
    ["TopMetal1",   562.960,  1020.500],
    ["TopMetal1",   562.960,  1170.500],
    ["TopMetal1",   638.560,   120.500],
    ["TopMetal1",   638.560,   270.500],
    ["TopMetal1",   638.560,   420.500],
    ["TopMetal1",   638.560,   570.500],
    ["TopMetal1",   638.560,   720.500],
    ["TopMetal1",   638.560,   870.500],
    ["TopMetal1",   638.560,  1020.500],
    ["TopMetal1",   638.560,  1170.500],
    ["TopMetal1",   714.160,   120.500],
    ["TopMetal1",   714.160,   270.500],
    ["TopMetal1",   714.160,   420.500],
    ["TopMetal1",   714.160,   570.500],
    ["TopMetal1",   714.160,   720.500],
    ["TopMetal1",   714.160,   870.500],
    ["TopMetal1",   714.160,  1020.500],
    ["TopMetal1",   714.160,  1170.500],
    ["TopMetal1",   789.760,   120.500],
    ["TopMetal1",   789.760,   270.500],
    ["TopMetal1",   789.760,   420.500],
    ["TopMetal1",   789.760,   570.500],
    ["TopMetal1",   789.760,   720.500],
    ["TopMetal1",   789.760,   870.500],
    ["TopMetal1",   789.760,  1020.500],
    ["TopMetal1",   789.760,  1170.500],
    ["TopMetal1",   865.360,   120.500],
    ["TopMetal1",   865.360,   270.500],
    ["TopMetal1",   865.360,   420.500],
    ["TopMetal1",   865.360,   570.500],
    ["TopMetal1",   865.360,   720.500],
    ["TopMetal1",   865.360,   870.500],
    ["TopMetal1",   865.360,  1020.500],
    ["TopMetal1",   865.360,  1170.500],
    ["TopMetal1",   940.960,   120.500],
    ["TopMetal1",   940.960,   270.500],
    ["TopMetal1",   940.960,   420.500],
    ["TopMetal1",   940.960,   570.500],
    ["TopMetal1",   940.960,   720.500],
    ["TopMetal1",   940.960,   870.500],
    ["TopMetal1",   940.960,  1020.500],
    ["TopMetal1",   940.960,  1170.500],
    ["TopMetal1",  1016.560,   120.500],
    ["TopMetal1",  1016.560,   270.500],
    ["TopMetal1",  1016.560,   420.500],
    ["TopMetal1",  1016.560,   570.500],
    ["TopMetal1",  1016.560,   720.500],
    ["TopMetal1",  1016.560,   870.500],
    ["TopMetal1",  1016.560,  1020.500],
    ["TopMetal1",  1016.560,  1170.500],
    ["TopMetal1",  1092.160,   120.500],
    ["TopMetal1",  1092.160,   270.500],
    ["TopMetal1",  1092.160,   420.500],
    ["TopMetal1",  1092.160,   570.500],
    ["TopMetal1",  1092.160,   720.500],
    ["TopMetal1",  1092.160,   870.500],
    ["TopMetal1",  1092.160,  1020.500],
    ["TopMetal1",  1092.160,  1170.500],
    ["TopMetal1",  1167.760,   120.500],
    ["TopMetal1",  1167.760,   270.500],
    ["TopMetal1",  1167.760,   420.500],
    ["TopMetal1",  1167.760,   570.500],
    ["TopMetal1",  1167.760,   720.500],
    ["TopMetal1",  1167.760,   870.500],
    ["TopMetal1",  1167.760,  1020.500],
    ["TopMetal1",  1167.760,  1170.500],
    ["TopMetal1",  1243.360,   120.500],
    ["TopMetal1",  1243.360,   270.500],
    ["TopMetal1",  1243.360,   420.500],
    ["TopMetal1",  1243.360,   570.500],
    ["TopMetal1",  1243.360,   720.500],
    ["TopMetal1",  1243.360,   870.500],
    ["TopMetal1",  1243.360,  1020.500],
    ["TopMetal1",  1243.360,  1170.500],
    ["TopMetal1",  1318.960,   120.500],
    ["TopMetal1",  1318.960,   270.500],
    ["TopMetal1",  1318.960,   420.500],
    ["TopMetal1",  1318.960,   570.500],
    ["TopMetal1",  1318.960,   720.500],
    ["TopMetal1",  1318.960,   870.500],
    ["TopMetal1",  1318.960,  1020.500],
    ["TopMetal1",  1318.960,  1170.500],
    ["TopMetal1",  1394.560,   120.500],
    ["TopMetal1",  1394.560,   270.500],
    ["TopMetal1",  1394.560,   420.500],
    ["TopMetal1",  1394.560,   570.500],
    ["TopMetal1",  1394.560,   720.500],
    ["TopMetal1",  1394.560,   870.500],
    ["TopMetal1",  1394.560,  1020.500],
    ["TopMetal1",  1394.560,  1170.500],
    ["TopMetal1",  1470.160,   120.500],
    ["TopMetal1",  1470.160,   270.500],
    ["TopMetal1",  1470.160,   420.500],
    ["TopMetal1",  1470.160,   570.500],
    ["TopMetal1",  1470.160,   720.500],
    ["TopMetal1",  1470.160,   870.500],
    ["TopMetal1",  1470.160,  1020.500],
    ["TopMetal1",  1470.160,  1170.500],
    ["TopMetal1",  1545.760,   120.500],
    ["TopMetal1",  1545.760,   270.500],
    ["TopMetal1",  1545.760,   420.500],
    ["TopMetal1",  1545.760,   570.500],
    ["TopMetal1",  1545.760,   720.500],
    ["TopMetal1",  1545.760,   870.500],
    ["TopMetal1",  1545.760,  1020.500],
    ["TopMetal1",  1545.760,  1170.500],
    ["TopMetal1",  1621.360,   120.500],
    ["TopMetal1",  1621.360,   270.500],
    ["TopMetal1",  1621.360,   420.500],
    ["TopMetal1",  1621.360,   570.500],
    ["TopMetal1",  1621.360,   720.500],
    ["TopMetal1",  1621.360,   870.500],
    ["TopMetal1",  1621.360,  1020.500],
    ["TopMetal1",  1621.360,  1170.500],
    ["TopMetal1",  1696.960,   120.500],
    ["TopMetal1",  1696.960,   270.500],
    ["TopMetal1",  1696.960,   420.500],
    ["TopMetal1",  1696.960,   570.500],
    ["TopMetal1",  1696.960,   720.500],
    ["TopMetal1",  1696.960,   870.500],
    ["TopMetal1",  1696.960,  1020.500],
    ["TopMetal1",  1696.960,  1170.500],
    ["TopMetal1",  1772.560,   120.500],
    ["TopMetal1",  1772.560,   270.500],
    ["TopMetal1",  1772.560,   420.500],
    ["TopMetal1",  1772.560,   570.500],
    ["TopMetal1",  1772.560,   720.500],
    ["TopMetal1",  1772.560,   870.500],
    ["TopMetal1",  1772.560,  1020.500],
    ["TopMetal1",  1772.560,  1170.500],
]
