# alsephina_mos abstract, written by flow/views/lef.tcl from the routed database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO alsephina_mos
  FOREIGN alsephina_mos 0 0 ;
  CLASS BLOCK ;
  SIZE 2388 BY 1492.5 ;
  PIN cls_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1090.64 2388 1090.84 ;
    END
  END cls_tdata[0]
  PIN cls_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1115.84 2388 1116.04 ;
    END
  END cls_tdata[10]
  PIN cls_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1118.36 2388 1118.56 ;
    END
  END cls_tdata[11]
  PIN cls_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1120.88 2388 1121.08 ;
    END
  END cls_tdata[12]
  PIN cls_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1123.4 2388 1123.6 ;
    END
  END cls_tdata[13]
  PIN cls_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1125.92 2388 1126.12 ;
    END
  END cls_tdata[14]
  PIN cls_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1128.44 2388 1128.64 ;
    END
  END cls_tdata[15]
  PIN cls_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1093.16 2388 1093.36 ;
    END
  END cls_tdata[1]
  PIN cls_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1095.68 2388 1095.88 ;
    END
  END cls_tdata[2]
  PIN cls_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1098.2 2388 1098.4 ;
    END
  END cls_tdata[3]
  PIN cls_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1100.72 2388 1100.92 ;
    END
  END cls_tdata[4]
  PIN cls_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1103.24 2388 1103.44 ;
    END
  END cls_tdata[5]
  PIN cls_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1105.76 2388 1105.96 ;
    END
  END cls_tdata[6]
  PIN cls_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1108.28 2388 1108.48 ;
    END
  END cls_tdata[7]
  PIN cls_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1110.8 2388 1111 ;
    END
  END cls_tdata[8]
  PIN cls_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1113.32 2388 1113.52 ;
    END
  END cls_tdata[9]
  PIN cls_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1133.48 2388 1133.68 ;
    END
  END cls_tlast
  PIN cls_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1088.12 2388 1088.32 ;
    END
  END cls_tready
  PIN cls_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1130.96 2388 1131.16 ;
    END
  END cls_tuser
  PIN cls_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2387 1085.6 2388 1085.8 ;
    END
  END cls_tvalid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 689.12 1 689.32 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 684.08 1 684.28 ;
    END
  END core_rst_n
  PIN cur_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 767.24 1 767.44 ;
    END
  END cur_tdata[0]
  PIN cur_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 792.44 1 792.64 ;
    END
  END cur_tdata[10]
  PIN cur_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 794.96 1 795.16 ;
    END
  END cur_tdata[11]
  PIN cur_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 797.48 1 797.68 ;
    END
  END cur_tdata[12]
  PIN cur_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 800 1 800.2 ;
    END
  END cur_tdata[13]
  PIN cur_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 802.52 1 802.72 ;
    END
  END cur_tdata[14]
  PIN cur_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 805.04 1 805.24 ;
    END
  END cur_tdata[15]
  PIN cur_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 807.56 1 807.76 ;
    END
  END cur_tdata[16]
  PIN cur_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 810.08 1 810.28 ;
    END
  END cur_tdata[17]
  PIN cur_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 812.6 1 812.8 ;
    END
  END cur_tdata[18]
  PIN cur_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 815.12 1 815.32 ;
    END
  END cur_tdata[19]
  PIN cur_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 769.76 1 769.96 ;
    END
  END cur_tdata[1]
  PIN cur_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 817.64 1 817.84 ;
    END
  END cur_tdata[20]
  PIN cur_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 820.16 1 820.36 ;
    END
  END cur_tdata[21]
  PIN cur_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 822.68 1 822.88 ;
    END
  END cur_tdata[22]
  PIN cur_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 825.2 1 825.4 ;
    END
  END cur_tdata[23]
  PIN cur_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 827.72 1 827.92 ;
    END
  END cur_tdata[24]
  PIN cur_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 830.24 1 830.44 ;
    END
  END cur_tdata[25]
  PIN cur_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 832.76 1 832.96 ;
    END
  END cur_tdata[26]
  PIN cur_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 835.28 1 835.48 ;
    END
  END cur_tdata[27]
  PIN cur_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 837.8 1 838 ;
    END
  END cur_tdata[28]
  PIN cur_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 840.32 1 840.52 ;
    END
  END cur_tdata[29]
  PIN cur_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 772.28 1 772.48 ;
    END
  END cur_tdata[2]
  PIN cur_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 842.84 1 843.04 ;
    END
  END cur_tdata[30]
  PIN cur_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 845.36 1 845.56 ;
    END
  END cur_tdata[31]
  PIN cur_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 774.8 1 775 ;
    END
  END cur_tdata[3]
  PIN cur_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 777.32 1 777.52 ;
    END
  END cur_tdata[4]
  PIN cur_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 779.84 1 780.04 ;
    END
  END cur_tdata[5]
  PIN cur_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 782.36 1 782.56 ;
    END
  END cur_tdata[6]
  PIN cur_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 784.88 1 785.08 ;
    END
  END cur_tdata[7]
  PIN cur_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 787.4 1 787.6 ;
    END
  END cur_tdata[8]
  PIN cur_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.92 1 790.12 ;
    END
  END cur_tdata[9]
  PIN cur_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 850.4 1 850.6 ;
    END
  END cur_tlast
  PIN cur_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 764.72 1 764.92 ;
    END
  END cur_tready
  PIN cur_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 847.88 1 848.08 ;
    END
  END cur_tuser
  PIN cur_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 762.2 1 762.4 ;
    END
  END cur_tvalid
  PIN dsc_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  548.54 1491.5 548.74 1492.5 ;
    END
  END dsc_tdata[0]
  PIN dsc_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  577.34 1491.5 577.54 1492.5 ;
    END
  END dsc_tdata[10]
  PIN dsc_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  580.22 1491.5 580.42 1492.5 ;
    END
  END dsc_tdata[11]
  PIN dsc_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  583.1 1491.5 583.3 1492.5 ;
    END
  END dsc_tdata[12]
  PIN dsc_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  585.98 1491.5 586.18 1492.5 ;
    END
  END dsc_tdata[13]
  PIN dsc_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  588.86 1491.5 589.06 1492.5 ;
    END
  END dsc_tdata[14]
  PIN dsc_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  591.74 1491.5 591.94 1492.5 ;
    END
  END dsc_tdata[15]
  PIN dsc_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  594.62 1491.5 594.82 1492.5 ;
    END
  END dsc_tdata[16]
  PIN dsc_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  597.5 1491.5 597.7 1492.5 ;
    END
  END dsc_tdata[17]
  PIN dsc_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  600.38 1491.5 600.58 1492.5 ;
    END
  END dsc_tdata[18]
  PIN dsc_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  603.26 1491.5 603.46 1492.5 ;
    END
  END dsc_tdata[19]
  PIN dsc_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  551.42 1491.5 551.62 1492.5 ;
    END
  END dsc_tdata[1]
  PIN dsc_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  606.14 1491.5 606.34 1492.5 ;
    END
  END dsc_tdata[20]
  PIN dsc_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  609.02 1491.5 609.22 1492.5 ;
    END
  END dsc_tdata[21]
  PIN dsc_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  611.9 1491.5 612.1 1492.5 ;
    END
  END dsc_tdata[22]
  PIN dsc_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  614.78 1491.5 614.98 1492.5 ;
    END
  END dsc_tdata[23]
  PIN dsc_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  617.66 1491.5 617.86 1492.5 ;
    END
  END dsc_tdata[24]
  PIN dsc_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  620.54 1491.5 620.74 1492.5 ;
    END
  END dsc_tdata[25]
  PIN dsc_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  623.42 1491.5 623.62 1492.5 ;
    END
  END dsc_tdata[26]
  PIN dsc_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  626.3 1491.5 626.5 1492.5 ;
    END
  END dsc_tdata[27]
  PIN dsc_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  629.18 1491.5 629.38 1492.5 ;
    END
  END dsc_tdata[28]
  PIN dsc_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  632.06 1491.5 632.26 1492.5 ;
    END
  END dsc_tdata[29]
  PIN dsc_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  554.3 1491.5 554.5 1492.5 ;
    END
  END dsc_tdata[2]
  PIN dsc_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  634.94 1491.5 635.14 1492.5 ;
    END
  END dsc_tdata[30]
  PIN dsc_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  637.82 1491.5 638.02 1492.5 ;
    END
  END dsc_tdata[31]
  PIN dsc_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  557.18 1491.5 557.38 1492.5 ;
    END
  END dsc_tdata[3]
  PIN dsc_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  560.06 1491.5 560.26 1492.5 ;
    END
  END dsc_tdata[4]
  PIN dsc_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  562.94 1491.5 563.14 1492.5 ;
    END
  END dsc_tdata[5]
  PIN dsc_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  565.82 1491.5 566.02 1492.5 ;
    END
  END dsc_tdata[6]
  PIN dsc_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  568.7 1491.5 568.9 1492.5 ;
    END
  END dsc_tdata[7]
  PIN dsc_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  571.58 1491.5 571.78 1492.5 ;
    END
  END dsc_tdata[8]
  PIN dsc_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  574.46 1491.5 574.66 1492.5 ;
    END
  END dsc_tdata[9]
  PIN dsc_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  640.7 1491.5 640.9 1492.5 ;
    END
  END dsc_tlast
  PIN dsc_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  545.66 1491.5 545.86 1492.5 ;
    END
  END dsc_tready
  PIN dsc_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  542.78 1491.5 542.98 1492.5 ;
    END
  END dsc_tvalid
  PIN pri_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 252.32 1 252.52 ;
    END
  END pri_tdata[0]
  PIN pri_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 277.52 1 277.72 ;
    END
  END pri_tdata[10]
  PIN pri_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 280.04 1 280.24 ;
    END
  END pri_tdata[11]
  PIN pri_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.56 1 282.76 ;
    END
  END pri_tdata[12]
  PIN pri_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 285.08 1 285.28 ;
    END
  END pri_tdata[13]
  PIN pri_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 287.6 1 287.8 ;
    END
  END pri_tdata[14]
  PIN pri_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 290.12 1 290.32 ;
    END
  END pri_tdata[15]
  PIN pri_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 292.64 1 292.84 ;
    END
  END pri_tdata[16]
  PIN pri_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 295.16 1 295.36 ;
    END
  END pri_tdata[17]
  PIN pri_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 297.68 1 297.88 ;
    END
  END pri_tdata[18]
  PIN pri_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 300.2 1 300.4 ;
    END
  END pri_tdata[19]
  PIN pri_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 254.84 1 255.04 ;
    END
  END pri_tdata[1]
  PIN pri_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 302.72 1 302.92 ;
    END
  END pri_tdata[20]
  PIN pri_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 305.24 1 305.44 ;
    END
  END pri_tdata[21]
  PIN pri_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 307.76 1 307.96 ;
    END
  END pri_tdata[22]
  PIN pri_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 310.28 1 310.48 ;
    END
  END pri_tdata[23]
  PIN pri_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 312.8 1 313 ;
    END
  END pri_tdata[24]
  PIN pri_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 315.32 1 315.52 ;
    END
  END pri_tdata[25]
  PIN pri_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 317.84 1 318.04 ;
    END
  END pri_tdata[26]
  PIN pri_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 320.36 1 320.56 ;
    END
  END pri_tdata[27]
  PIN pri_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 322.88 1 323.08 ;
    END
  END pri_tdata[28]
  PIN pri_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 325.4 1 325.6 ;
    END
  END pri_tdata[29]
  PIN pri_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 257.36 1 257.56 ;
    END
  END pri_tdata[2]
  PIN pri_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 327.92 1 328.12 ;
    END
  END pri_tdata[30]
  PIN pri_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 330.44 1 330.64 ;
    END
  END pri_tdata[31]
  PIN pri_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 332.96 1 333.16 ;
    END
  END pri_tdata[32]
  PIN pri_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 335.48 1 335.68 ;
    END
  END pri_tdata[33]
  PIN pri_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 338 1 338.2 ;
    END
  END pri_tdata[34]
  PIN pri_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 340.52 1 340.72 ;
    END
  END pri_tdata[35]
  PIN pri_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 343.04 1 343.24 ;
    END
  END pri_tdata[36]
  PIN pri_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 345.56 1 345.76 ;
    END
  END pri_tdata[37]
  PIN pri_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 348.08 1 348.28 ;
    END
  END pri_tdata[38]
  PIN pri_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 350.6 1 350.8 ;
    END
  END pri_tdata[39]
  PIN pri_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 259.88 1 260.08 ;
    END
  END pri_tdata[3]
  PIN pri_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 353.12 1 353.32 ;
    END
  END pri_tdata[40]
  PIN pri_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 355.64 1 355.84 ;
    END
  END pri_tdata[41]
  PIN pri_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 358.16 1 358.36 ;
    END
  END pri_tdata[42]
  PIN pri_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 360.68 1 360.88 ;
    END
  END pri_tdata[43]
  PIN pri_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 363.2 1 363.4 ;
    END
  END pri_tdata[44]
  PIN pri_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 365.72 1 365.92 ;
    END
  END pri_tdata[45]
  PIN pri_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 368.24 1 368.44 ;
    END
  END pri_tdata[46]
  PIN pri_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 370.76 1 370.96 ;
    END
  END pri_tdata[47]
  PIN pri_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 373.28 1 373.48 ;
    END
  END pri_tdata[48]
  PIN pri_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 375.8 1 376 ;
    END
  END pri_tdata[49]
  PIN pri_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 262.4 1 262.6 ;
    END
  END pri_tdata[4]
  PIN pri_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 378.32 1 378.52 ;
    END
  END pri_tdata[50]
  PIN pri_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 380.84 1 381.04 ;
    END
  END pri_tdata[51]
  PIN pri_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 383.36 1 383.56 ;
    END
  END pri_tdata[52]
  PIN pri_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 385.88 1 386.08 ;
    END
  END pri_tdata[53]
  PIN pri_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 388.4 1 388.6 ;
    END
  END pri_tdata[54]
  PIN pri_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 390.92 1 391.12 ;
    END
  END pri_tdata[55]
  PIN pri_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 393.44 1 393.64 ;
    END
  END pri_tdata[56]
  PIN pri_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 395.96 1 396.16 ;
    END
  END pri_tdata[57]
  PIN pri_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 398.48 1 398.68 ;
    END
  END pri_tdata[58]
  PIN pri_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 401 1 401.2 ;
    END
  END pri_tdata[59]
  PIN pri_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 264.92 1 265.12 ;
    END
  END pri_tdata[5]
  PIN pri_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 403.52 1 403.72 ;
    END
  END pri_tdata[60]
  PIN pri_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.04 1 406.24 ;
    END
  END pri_tdata[61]
  PIN pri_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 408.56 1 408.76 ;
    END
  END pri_tdata[62]
  PIN pri_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.08 1 411.28 ;
    END
  END pri_tdata[63]
  PIN pri_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 267.44 1 267.64 ;
    END
  END pri_tdata[6]
  PIN pri_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 269.96 1 270.16 ;
    END
  END pri_tdata[7]
  PIN pri_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 272.48 1 272.68 ;
    END
  END pri_tdata[8]
  PIN pri_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 275 1 275.2 ;
    END
  END pri_tdata[9]
  PIN pri_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 416.12 1 416.32 ;
    END
  END pri_tlast
  PIN pri_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 249.8 1 250 ;
    END
  END pri_tready
  PIN pri_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 413.6 1 413.8 ;
    END
  END pri_tuser
  PIN pri_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 247.28 1 247.48 ;
    END
  END pri_tvalid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  169.34 1491.5 169.54 1492.5 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  177.98 1491.5 178.18 1492.5 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  206.78 1491.5 206.98 1492.5 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  209.66 1491.5 209.86 1492.5 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  212.54 1491.5 212.74 1492.5 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  215.42 1491.5 215.62 1492.5 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  218.3 1491.5 218.5 1492.5 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  221.18 1491.5 221.38 1492.5 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  224.06 1491.5 224.26 1492.5 ;
    END
  END ring_in_data[16]
  PIN ring_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  226.94 1491.5 227.14 1492.5 ;
    END
  END ring_in_data[17]
  PIN ring_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  229.82 1491.5 230.02 1492.5 ;
    END
  END ring_in_data[18]
  PIN ring_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  232.7 1491.5 232.9 1492.5 ;
    END
  END ring_in_data[19]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  180.86 1491.5 181.06 1492.5 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  235.58 1491.5 235.78 1492.5 ;
    END
  END ring_in_data[20]
  PIN ring_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  238.46 1491.5 238.66 1492.5 ;
    END
  END ring_in_data[21]
  PIN ring_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  241.34 1491.5 241.54 1492.5 ;
    END
  END ring_in_data[22]
  PIN ring_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  244.22 1491.5 244.42 1492.5 ;
    END
  END ring_in_data[23]
  PIN ring_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  247.1 1491.5 247.3 1492.5 ;
    END
  END ring_in_data[24]
  PIN ring_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  249.98 1491.5 250.18 1492.5 ;
    END
  END ring_in_data[25]
  PIN ring_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  252.86 1491.5 253.06 1492.5 ;
    END
  END ring_in_data[26]
  PIN ring_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  255.74 1491.5 255.94 1492.5 ;
    END
  END ring_in_data[27]
  PIN ring_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  258.62 1491.5 258.82 1492.5 ;
    END
  END ring_in_data[28]
  PIN ring_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  261.5 1491.5 261.7 1492.5 ;
    END
  END ring_in_data[29]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  183.74 1491.5 183.94 1492.5 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  264.38 1491.5 264.58 1492.5 ;
    END
  END ring_in_data[30]
  PIN ring_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  267.26 1491.5 267.46 1492.5 ;
    END
  END ring_in_data[31]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  186.62 1491.5 186.82 1492.5 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  189.5 1491.5 189.7 1492.5 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  192.38 1491.5 192.58 1492.5 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  195.26 1491.5 195.46 1492.5 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  198.14 1491.5 198.34 1492.5 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  201.02 1491.5 201.22 1492.5 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  203.9 1491.5 204.1 1492.5 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  175.1 1491.5 175.3 1492.5 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  273.02 1491.5 273.22 1492.5 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  301.82 1491.5 302.02 1492.5 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  304.7 1491.5 304.9 1492.5 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  307.58 1491.5 307.78 1492.5 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  310.46 1491.5 310.66 1492.5 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  313.34 1491.5 313.54 1492.5 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  316.22 1491.5 316.42 1492.5 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  319.1 1491.5 319.3 1492.5 ;
    END
  END ring_out_data[16]
  PIN ring_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  321.98 1491.5 322.18 1492.5 ;
    END
  END ring_out_data[17]
  PIN ring_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  324.86 1491.5 325.06 1492.5 ;
    END
  END ring_out_data[18]
  PIN ring_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  327.74 1491.5 327.94 1492.5 ;
    END
  END ring_out_data[19]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  275.9 1491.5 276.1 1492.5 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  330.62 1491.5 330.82 1492.5 ;
    END
  END ring_out_data[20]
  PIN ring_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  333.5 1491.5 333.7 1492.5 ;
    END
  END ring_out_data[21]
  PIN ring_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  336.38 1491.5 336.58 1492.5 ;
    END
  END ring_out_data[22]
  PIN ring_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  339.26 1491.5 339.46 1492.5 ;
    END
  END ring_out_data[23]
  PIN ring_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  342.14 1491.5 342.34 1492.5 ;
    END
  END ring_out_data[24]
  PIN ring_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  345.02 1491.5 345.22 1492.5 ;
    END
  END ring_out_data[25]
  PIN ring_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  347.9 1491.5 348.1 1492.5 ;
    END
  END ring_out_data[26]
  PIN ring_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  350.78 1491.5 350.98 1492.5 ;
    END
  END ring_out_data[27]
  PIN ring_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  353.66 1491.5 353.86 1492.5 ;
    END
  END ring_out_data[28]
  PIN ring_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  356.54 1491.5 356.74 1492.5 ;
    END
  END ring_out_data[29]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  278.78 1491.5 278.98 1492.5 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  359.42 1491.5 359.62 1492.5 ;
    END
  END ring_out_data[30]
  PIN ring_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  362.3 1491.5 362.5 1492.5 ;
    END
  END ring_out_data[31]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  281.66 1491.5 281.86 1492.5 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  284.54 1491.5 284.74 1492.5 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  287.42 1491.5 287.62 1492.5 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  290.3 1491.5 290.5 1492.5 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  293.18 1491.5 293.38 1492.5 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  296.06 1491.5 296.26 1492.5 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  298.94 1491.5 299.14 1492.5 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  270.14 1491.5 270.34 1492.5 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  172.22 1491.5 172.42 1492.5 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  319.58 0 319.78 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  331.1 0 331.3 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  336.86 0 337.06 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  342.62 0 342.82 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  348.38 0 348.58 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  354.14 0 354.34 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  359.9 0 360.1 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  365.66 0 365.86 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  371.42 0 371.62 1 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  377.18 0 377.38 1 ;
    END
  END scan_in[8]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  325.34 0 325.54 1 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  382.94 0 383.14 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  388.7 0 388.9 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  394.46 0 394.66 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  400.22 0 400.42 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  405.98 0 406.18 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  411.74 0 411.94 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  417.5 0 417.7 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  423.26 0 423.46 1 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  429.02 0 429.22 1 ;
    END
  END scan_out[8]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2311.74 14.9 2313.94 1478.2 ;
        RECT  2236.14 14.9 2238.34 1478.2 ;
        RECT  2160.54 14.9 2162.74 1478.2 ;
        RECT  2084.94 14.9 2087.14 1478.2 ;
        RECT  2009.34 14.9 2011.54 1478.2 ;
        RECT  1933.74 14.9 1935.94 1478.2 ;
        RECT  1858.14 14.9 1860.34 1478.2 ;
        RECT  1782.54 14.9 1784.74 1478.2 ;
        RECT  1706.94 14.9 1709.14 1478.2 ;
        RECT  1631.34 14.9 1633.54 1478.2 ;
        RECT  1555.74 14.49 1557.94 1478.2 ;
        RECT  1480.14 14.9 1482.34 1478.2 ;
        RECT  1404.54 14.9 1406.74 1478.2 ;
        RECT  1328.94 14.9 1331.14 1478.2 ;
        RECT  1253.34 14.9 1255.54 1478.2 ;
        RECT  1177.74 14.9 1179.94 1478.2 ;
        RECT  1102.14 14.9 1104.34 1478.2 ;
        RECT  1026.54 14.9 1028.74 1478.2 ;
        RECT  950.94 14.9 953.14 1478.2 ;
        RECT  875.34 14.9 877.54 1478.2 ;
        RECT  799.74 14.9 801.94 1478.2 ;
        RECT  724.14 14.49 726.34 1478.2 ;
        RECT  648.54 14.49 650.74 1478.2 ;
        RECT  572.94 14.49 575.14 1478.2 ;
        RECT  497.34 14.49 499.54 1478.2 ;
        RECT  421.74 14.49 423.94 1478.2 ;
        RECT  346.14 14.49 348.34 1478.2 ;
        RECT  270.54 14.49 272.74 1478.2 ;
        RECT  194.94 14.49 197.14 1478.2 ;
        RECT  119.34 14.49 121.54 1478.2 ;
        RECT  43.74 14.49 45.94 1478.2 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2317.94 14.9 2320.14 1478.2 ;
        RECT  2242.34 14.9 2244.54 1478.2 ;
        RECT  2166.74 14.9 2168.94 1478.2 ;
        RECT  2091.14 14.9 2093.34 1478.2 ;
        RECT  2015.54 14.9 2017.74 1478.2 ;
        RECT  1939.94 14.9 1942.14 1478.2 ;
        RECT  1864.34 14.9 1866.54 1478.2 ;
        RECT  1788.74 14.9 1790.94 1478.2 ;
        RECT  1713.14 14.9 1715.34 1478.2 ;
        RECT  1637.54 14.9 1639.74 1478.61 ;
        RECT  1561.94 14.9 1564.14 1478.61 ;
        RECT  1486.34 14.9 1488.54 1478.61 ;
        RECT  1410.74 14.9 1412.94 1478.2 ;
        RECT  1335.14 14.9 1337.34 1478.2 ;
        RECT  1259.54 14.9 1261.74 1478.2 ;
        RECT  1183.94 14.9 1186.14 1478.2 ;
        RECT  1108.34 14.9 1110.54 1478.2 ;
        RECT  1032.74 14.9 1034.94 1478.2 ;
        RECT  957.14 14.9 959.34 1478.2 ;
        RECT  881.54 14.9 883.74 1478.2 ;
        RECT  805.94 14.9 808.14 1478.2 ;
        RECT  730.34 14.9 732.54 1478.61 ;
        RECT  654.74 14.9 656.94 1478.61 ;
        RECT  579.14 14.9 581.34 1478.61 ;
        RECT  503.54 14.9 505.74 1478.61 ;
        RECT  427.94 14.9 430.14 1478.61 ;
        RECT  352.34 14.9 354.54 1478.61 ;
        RECT  276.74 14.9 278.94 1478.61 ;
        RECT  201.14 14.9 203.34 1478.61 ;
        RECT  125.54 14.9 127.74 1478.61 ;
        RECT  49.94 14.9 52.14 1478.61 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2388 1492.5 ;
    LAYER Metal2 ;
     RECT  0 0 2388 1492.5 ;
    LAYER Metal3 ;
     RECT  0 0 2388 1492.5 ;
    LAYER Metal4 ;
     RECT  0 0 2388 1492.5 ;
    LAYER Metal5 ;
     RECT  0 0 2388 1492.5 ;
    LAYER TopMetal1 ;
     RECT  0 0 2388 1492.5 ;
  END
END alsephina_mos
END LIBRARY
