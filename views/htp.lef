# htp.lef : written by flow/views.tcl (make views)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO htp
  FOREIGN htp 0 0 ;
  CLASS BLOCK ;
  SIZE 1823 BY 1216 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  869.66 0 869.86 0.8 ;
    END
  END clk
  PIN dot_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 442.58 1823 442.78 ;
    END
  END dot_data[0]
  PIN dot_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 542.54 1823 542.74 ;
    END
  END dot_data[10]
  PIN dot_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 552.62 1823 552.82 ;
    END
  END dot_data[11]
  PIN dot_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 562.7 1823 562.9 ;
    END
  END dot_data[12]
  PIN dot_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 572.78 1823 572.98 ;
    END
  END dot_data[13]
  PIN dot_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 582.44 1823 582.64 ;
    END
  END dot_data[14]
  PIN dot_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 592.52 1823 592.72 ;
    END
  END dot_data[15]
  PIN dot_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 452.66 1823 452.86 ;
    END
  END dot_data[1]
  PIN dot_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 462.74 1823 462.94 ;
    END
  END dot_data[2]
  PIN dot_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 472.4 1823 472.6 ;
    END
  END dot_data[3]
  PIN dot_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 482.48 1823 482.68 ;
    END
  END dot_data[4]
  PIN dot_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 492.56 1823 492.76 ;
    END
  END dot_data[5]
  PIN dot_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 502.64 1823 502.84 ;
    END
  END dot_data[6]
  PIN dot_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 512.72 1823 512.92 ;
    END
  END dot_data[7]
  PIN dot_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 522.38 1823 522.58 ;
    END
  END dot_data[8]
  PIN dot_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 532.46 1823 532.66 ;
    END
  END dot_data[9]
  PIN dot_eol
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 622.76 1823 622.96 ;
    END
  END dot_eol
  PIN dot_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 642.5 1823 642.7 ;
    END
  END dot_ready
  PIN dot_sol
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 612.68 1823 612.88 ;
    END
  END dot_sol
  PIN dot_sop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 632.42 1823 632.62 ;
    END
  END dot_sop
  PIN dot_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1822.2 602.6 1823 602.8 ;
    END
  END dot_valid
  PIN rgb_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 42.74 0.8 42.94 ;
    END
  END rgb_data[0]
  PIN rgb_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 103.22 0.8 103.42 ;
    END
  END rgb_data[10]
  PIN rgb_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 109.52 0.8 109.72 ;
    END
  END rgb_data[11]
  PIN rgb_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 115.4 0.8 115.6 ;
    END
  END rgb_data[12]
  PIN rgb_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 121.7 0.8 121.9 ;
    END
  END rgb_data[13]
  PIN rgb_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 127.58 0.8 127.78 ;
    END
  END rgb_data[14]
  PIN rgb_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 133.46 0.8 133.66 ;
    END
  END rgb_data[15]
  PIN rgb_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 139.76 0.8 139.96 ;
    END
  END rgb_data[16]
  PIN rgb_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 145.64 0.8 145.84 ;
    END
  END rgb_data[17]
  PIN rgb_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 151.94 0.8 152.14 ;
    END
  END rgb_data[18]
  PIN rgb_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 157.82 0.8 158.02 ;
    END
  END rgb_data[19]
  PIN rgb_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 48.62 0.8 48.82 ;
    END
  END rgb_data[1]
  PIN rgb_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 164.12 0.8 164.32 ;
    END
  END rgb_data[20]
  PIN rgb_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 170 0.8 170.2 ;
    END
  END rgb_data[21]
  PIN rgb_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 176.3 0.8 176.5 ;
    END
  END rgb_data[22]
  PIN rgb_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 182.18 0.8 182.38 ;
    END
  END rgb_data[23]
  PIN rgb_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 54.92 0.8 55.12 ;
    END
  END rgb_data[2]
  PIN rgb_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 60.8 0.8 61 ;
    END
  END rgb_data[3]
  PIN rgb_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 66.68 0.8 66.88 ;
    END
  END rgb_data[4]
  PIN rgb_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 72.98 0.8 73.18 ;
    END
  END rgb_data[5]
  PIN rgb_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 78.86 0.8 79.06 ;
    END
  END rgb_data[6]
  PIN rgb_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 85.16 0.8 85.36 ;
    END
  END rgb_data[7]
  PIN rgb_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 91.04 0.8 91.24 ;
    END
  END rgb_data[8]
  PIN rgb_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 97.34 0.8 97.54 ;
    END
  END rgb_data[9]
  PIN rgb_eol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 200.24 0.8 200.44 ;
    END
  END rgb_eol
  PIN rgb_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 212.42 0.8 212.62 ;
    END
  END rgb_ready
  PIN rgb_sol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 194.36 0.8 194.56 ;
    END
  END rgb_sol
  PIN rgb_sop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 206.54 0.8 206.74 ;
    END
  END rgb_sop
  PIN rgb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 188.48 0.8 188.68 ;
    END
  END rgb_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  942.14 1215.2 942.34 1216 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  885.5 1215.2 885.7 1216 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  891.26 1215.2 891.46 1216 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  897.5 1215.2 897.7 1216 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  904.22 1215.2 904.42 1216 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  910.46 1215.2 910.66 1216 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  916.7 1215.2 916.9 1216 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  922.94 1215.2 923.14 1216 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  929.18 1215.2 929.38 1216 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  935.42 1215.2 935.62 1216 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  960.86 1215.2 961.06 1216 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  967.1 1215.2 967.3 1216 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  973.34 1215.2 973.54 1216 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  979.58 1215.2 979.78 1216 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  986.3 1215.2 986.5 1216 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  992.54 1215.2 992.74 1216 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  998.78 1215.2 998.98 1216 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1005.02 1215.2 1005.22 1216 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  954.62 1215.2 954.82 1216 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  948.38 1215.2 948.58 1216 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  830.78 0 830.98 0.8 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  790.94 0 791.14 0.8 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  120.38 0 120.58 0.8 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  159.74 0 159.94 0.8 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  199.1 0 199.3 0.8 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  238.46 0 238.66 0.8 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  277.82 0 278.02 0.8 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  317.66 0 317.86 0.8 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  357.02 0 357.22 0.8 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  396.38 0 396.58 0.8 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  751.58 0 751.78 0.8 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  435.74 0 435.94 0.8 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  475.1 0 475.3 0.8 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  514.94 0 515.14 0.8 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  554.3 0 554.5 0.8 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  593.66 0 593.86 0.8 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  633.02 0 633.22 0.8 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  672.86 0 673.06 0.8 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  712.22 0 712.42 0.8 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1771.46 22.05 1773.66 1194.7 ;
        RECT  1695.86 22.05 1698.06 1194.7 ;
        RECT  1620.26 22.05 1622.46 1194.7 ;
        RECT  1544.66 22.05 1546.86 1194.7 ;
        RECT  1469.06 22.05 1471.26 1194.7 ;
        RECT  1393.46 22.05 1395.66 1194.7 ;
        RECT  1317.86 22.05 1320.06 1194.7 ;
        RECT  1242.26 22.05 1244.46 1194.7 ;
        RECT  1166.66 22.05 1168.86 1194.7 ;
        RECT  1091.06 22.05 1093.26 1194.7 ;
        RECT  1015.46 22.05 1017.66 1194.7 ;
        RECT  939.86 22.05 942.06 1195.11 ;
        RECT  864.26 22.05 866.46 1194.7 ;
        RECT  788.66 22.05 790.86 1194.7 ;
        RECT  713.06 22.05 715.26 1194.7 ;
        RECT  637.46 22.05 639.66 1194.7 ;
        RECT  561.86 22.05 564.06 1194.7 ;
        RECT  486.26 22.05 488.46 1194.7 ;
        RECT  410.66 22.05 412.86 1194.7 ;
        RECT  335.06 22.05 337.26 1194.7 ;
        RECT  259.46 22.05 261.66 1194.7 ;
        RECT  183.86 22.05 186.06 1194.7 ;
        RECT  108.26 22.05 110.46 1194.7 ;
        RECT  32.66 22.05 34.86 1194.7 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1733.66 22.46 1735.86 1194.7 ;
        RECT  1658.06 22.46 1660.26 1194.7 ;
        RECT  1582.46 22.46 1584.66 1194.7 ;
        RECT  1506.86 22.46 1509.06 1194.7 ;
        RECT  1431.26 22.46 1433.46 1194.7 ;
        RECT  1355.66 22.46 1357.86 1194.7 ;
        RECT  1280.06 22.46 1282.26 1194.7 ;
        RECT  1204.46 22.46 1206.66 1194.7 ;
        RECT  1128.86 22.46 1131.06 1194.7 ;
        RECT  1053.26 22.46 1055.46 1194.7 ;
        RECT  977.66 22.46 979.86 1194.7 ;
        RECT  902.06 22.46 904.26 1194.7 ;
        RECT  826.46 22.46 828.66 1194.7 ;
        RECT  750.86 22.46 753.06 1194.7 ;
        RECT  675.26 22.46 677.46 1194.7 ;
        RECT  599.66 22.46 601.86 1194.7 ;
        RECT  524.06 22.46 526.26 1194.7 ;
        RECT  448.46 22.46 450.66 1194.7 ;
        RECT  372.86 22.46 375.06 1194.7 ;
        RECT  297.26 22.46 299.46 1194.7 ;
        RECT  221.66 22.46 223.86 1194.7 ;
        RECT  146.06 22.46 148.26 1194.7 ;
        RECT  70.46 22.46 72.66 1194.7 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1823 1216 ;
    LAYER Metal2 ;
     RECT  0 0 1823 1216 ;
    LAYER Metal3 ;
     RECT  0 0 1823 1216 ;
    LAYER Metal4 ;
     RECT  0 0 1823 1216 ;
    LAYER Metal5 ;
     RECT  0 0 1823 1216 ;
    LAYER TopMetal1 ;
     RECT  0 0 1823 1216 ;
  END
END htp
END LIBRARY
