# price_index.lef: LEF abstract, written by flow/handoff.tcl (make handoff)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO price_index
  FOREIGN price_index 0 0 ;
  CLASS BLOCK ;
  SIZE 270.162 BY 180.09 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  265.388 2.151 265.932 177.939 ;
        RECT  260.388 2.151 260.932 177.939 ;
        RECT  255.388 2.151 255.932 177.939 ;
        RECT  250.388 2.151 250.932 177.939 ;
        RECT  245.388 2.151 245.932 177.939 ;
        RECT  240.388 2.151 240.932 177.939 ;
        RECT  235.388 2.151 235.932 177.939 ;
        RECT  230.388 2.151 230.932 177.939 ;
        RECT  225.388 2.151 225.932 177.939 ;
        RECT  220.388 2.151 220.932 177.939 ;
        RECT  215.388 2.151 215.932 177.939 ;
        RECT  210.388 2.151 210.932 177.939 ;
        RECT  205.388 2.151 205.932 177.939 ;
        RECT  200.388 2.151 200.932 177.939 ;
        RECT  195.388 2.151 195.932 177.939 ;
        RECT  190.388 2.151 190.932 177.939 ;
        RECT  185.388 2.151 185.932 177.939 ;
        RECT  180.388 2.151 180.932 177.939 ;
        RECT  175.388 2.151 175.932 177.939 ;
        RECT  170.388 2.151 170.932 177.939 ;
        RECT  165.388 2.151 165.932 177.939 ;
        RECT  160.388 2.151 160.932 177.939 ;
        RECT  155.388 2.151 155.932 177.939 ;
        RECT  150.388 2.151 150.932 177.939 ;
        RECT  145.388 2.151 145.932 177.939 ;
        RECT  140.388 2.151 140.932 177.939 ;
        RECT  135.388 2.151 135.932 177.939 ;
        RECT  130.388 2.151 130.932 177.939 ;
        RECT  125.388 2.151 125.932 177.939 ;
        RECT  120.388 2.151 120.932 177.939 ;
        RECT  115.388 2.151 115.932 177.939 ;
        RECT  110.388 2.151 110.932 177.939 ;
        RECT  105.388 2.151 105.932 177.939 ;
        RECT  100.388 2.151 100.932 177.939 ;
        RECT  95.388 2.151 95.932 177.939 ;
        RECT  90.388 2.151 90.932 177.939 ;
        RECT  85.388 2.151 85.932 177.939 ;
        RECT  80.388 2.151 80.932 177.939 ;
        RECT  75.388 2.151 75.932 177.939 ;
        RECT  70.388 2.151 70.932 177.939 ;
        RECT  65.388 2.151 65.932 177.939 ;
        RECT  60.388 2.151 60.932 177.939 ;
        RECT  55.388 2.151 55.932 177.939 ;
        RECT  50.388 2.151 50.932 177.939 ;
        RECT  45.388 2.151 45.932 177.939 ;
        RECT  40.388 2.151 40.932 177.939 ;
        RECT  35.388 2.151 35.932 177.939 ;
        RECT  30.388 2.151 30.932 177.939 ;
        RECT  25.388 2.151 25.932 177.939 ;
        RECT  20.388 2.151 20.932 177.939 ;
        RECT  15.388 2.151 15.932 177.939 ;
        RECT  10.388 2.151 10.932 177.939 ;
        RECT  5.388 2.151 5.932 177.939 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  262.888 2.151 263.432 177.939 ;
        RECT  257.888 2.151 258.432 177.939 ;
        RECT  252.888 2.151 253.432 177.939 ;
        RECT  247.888 2.151 248.432 177.939 ;
        RECT  242.888 2.151 243.432 177.939 ;
        RECT  237.888 2.151 238.432 177.939 ;
        RECT  232.888 2.151 233.432 177.939 ;
        RECT  227.888 2.151 228.432 177.939 ;
        RECT  222.888 2.151 223.432 177.939 ;
        RECT  217.888 2.151 218.432 177.939 ;
        RECT  212.888 2.151 213.432 177.939 ;
        RECT  207.888 2.151 208.432 177.939 ;
        RECT  202.888 2.151 203.432 177.939 ;
        RECT  197.888 2.151 198.432 177.939 ;
        RECT  192.888 2.151 193.432 177.939 ;
        RECT  187.888 2.151 188.432 177.939 ;
        RECT  182.888 2.151 183.432 177.939 ;
        RECT  177.888 2.151 178.432 177.939 ;
        RECT  172.888 2.151 173.432 177.939 ;
        RECT  167.888 2.151 168.432 177.939 ;
        RECT  162.888 2.151 163.432 177.939 ;
        RECT  157.888 2.151 158.432 177.939 ;
        RECT  152.888 2.151 153.432 177.939 ;
        RECT  147.888 2.151 148.432 177.939 ;
        RECT  142.888 2.151 143.432 177.939 ;
        RECT  137.888 2.151 138.432 177.939 ;
        RECT  132.888 2.151 133.432 177.939 ;
        RECT  127.888 2.151 128.432 177.939 ;
        RECT  122.888 2.151 123.432 177.939 ;
        RECT  117.888 2.151 118.432 177.939 ;
        RECT  112.888 2.151 113.432 177.939 ;
        RECT  107.888 2.151 108.432 177.939 ;
        RECT  102.888 2.151 103.432 177.939 ;
        RECT  97.888 2.151 98.432 177.939 ;
        RECT  92.888 2.151 93.432 177.939 ;
        RECT  87.888 2.151 88.432 177.939 ;
        RECT  82.888 2.151 83.432 177.939 ;
        RECT  77.888 2.151 78.432 177.939 ;
        RECT  72.888 2.151 73.432 177.939 ;
        RECT  67.888 2.151 68.432 177.939 ;
        RECT  62.888 2.151 63.432 177.939 ;
        RECT  57.888 2.151 58.432 177.939 ;
        RECT  52.888 2.151 53.432 177.939 ;
        RECT  47.888 2.151 48.432 177.939 ;
        RECT  42.888 2.151 43.432 177.939 ;
        RECT  37.888 2.151 38.432 177.939 ;
        RECT  32.888 2.151 33.432 177.939 ;
        RECT  27.888 2.151 28.432 177.939 ;
        RECT  22.888 2.151 23.432 177.939 ;
        RECT  17.888 2.151 18.432 177.939 ;
        RECT  12.888 2.151 13.432 177.939 ;
        RECT  7.888 2.151 8.432 177.939 ;
        RECT  2.888 2.151 3.432 177.939 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.072 0 135.096 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.912 0 132.936 0.084 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.432 0 126.456 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 0 130.776 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.152 0 109.176 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.312 0 111.336 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.472 0 113.496 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.632 0 115.656 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.792 0 117.816 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.952 0 119.976 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.112 0 122.136 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.272 0 124.296 0.084 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.592 0 128.616 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.232 0 137.256 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 0 139.416 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.552 0 141.576 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.712 0 143.736 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.872 0 145.896 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.032 0 148.056 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.192 0 150.216 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.352 0 152.376 0.084 ;
    END
  END scan_out[7]
  PIN tob_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 10.896 270.162 10.92 ;
    END
  END tob_data[0]
  PIN tob_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 136.512 270.162 136.536 ;
    END
  END tob_data[100]
  PIN tob_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 137.76 270.162 137.784 ;
    END
  END tob_data[101]
  PIN tob_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 139.056 270.162 139.08 ;
    END
  END tob_data[102]
  PIN tob_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 140.304 270.162 140.328 ;
    END
  END tob_data[103]
  PIN tob_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 141.552 270.162 141.576 ;
    END
  END tob_data[104]
  PIN tob_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 142.8 270.162 142.824 ;
    END
  END tob_data[105]
  PIN tob_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 144.048 270.162 144.072 ;
    END
  END tob_data[106]
  PIN tob_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 145.296 270.162 145.32 ;
    END
  END tob_data[107]
  PIN tob_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 146.592 270.162 146.616 ;
    END
  END tob_data[108]
  PIN tob_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 147.84 270.162 147.864 ;
    END
  END tob_data[109]
  PIN tob_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 23.424 270.162 23.448 ;
    END
  END tob_data[10]
  PIN tob_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 149.088 270.162 149.112 ;
    END
  END tob_data[110]
  PIN tob_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 150.336 270.162 150.36 ;
    END
  END tob_data[111]
  PIN tob_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 151.584 270.162 151.608 ;
    END
  END tob_data[112]
  PIN tob_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 152.832 270.162 152.856 ;
    END
  END tob_data[113]
  PIN tob_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 154.128 270.162 154.152 ;
    END
  END tob_data[114]
  PIN tob_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 155.376 270.162 155.4 ;
    END
  END tob_data[115]
  PIN tob_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 156.624 270.162 156.648 ;
    END
  END tob_data[116]
  PIN tob_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 157.872 270.162 157.896 ;
    END
  END tob_data[117]
  PIN tob_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 159.12 270.162 159.144 ;
    END
  END tob_data[118]
  PIN tob_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 160.416 270.162 160.44 ;
    END
  END tob_data[119]
  PIN tob_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 24.72 270.162 24.744 ;
    END
  END tob_data[11]
  PIN tob_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 161.664 270.162 161.688 ;
    END
  END tob_data[120]
  PIN tob_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 162.912 270.162 162.936 ;
    END
  END tob_data[121]
  PIN tob_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 164.16 270.162 164.184 ;
    END
  END tob_data[122]
  PIN tob_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 165.408 270.162 165.432 ;
    END
  END tob_data[123]
  PIN tob_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 166.656 270.162 166.68 ;
    END
  END tob_data[124]
  PIN tob_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 167.952 270.162 167.976 ;
    END
  END tob_data[125]
  PIN tob_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 169.2 270.162 169.224 ;
    END
  END tob_data[126]
  PIN tob_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 170.448 270.162 170.472 ;
    END
  END tob_data[127]
  PIN tob_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 25.968 270.162 25.992 ;
    END
  END tob_data[12]
  PIN tob_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 27.216 270.162 27.24 ;
    END
  END tob_data[13]
  PIN tob_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 28.464 270.162 28.488 ;
    END
  END tob_data[14]
  PIN tob_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 29.712 270.162 29.736 ;
    END
  END tob_data[15]
  PIN tob_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 30.96 270.162 30.984 ;
    END
  END tob_data[16]
  PIN tob_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 32.256 270.162 32.28 ;
    END
  END tob_data[17]
  PIN tob_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 33.504 270.162 33.528 ;
    END
  END tob_data[18]
  PIN tob_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 34.752 270.162 34.776 ;
    END
  END tob_data[19]
  PIN tob_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 12.144 270.162 12.168 ;
    END
  END tob_data[1]
  PIN tob_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 36 270.162 36.024 ;
    END
  END tob_data[20]
  PIN tob_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 37.248 270.162 37.272 ;
    END
  END tob_data[21]
  PIN tob_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 38.496 270.162 38.52 ;
    END
  END tob_data[22]
  PIN tob_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 39.792 270.162 39.816 ;
    END
  END tob_data[23]
  PIN tob_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 41.04 270.162 41.064 ;
    END
  END tob_data[24]
  PIN tob_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 42.288 270.162 42.312 ;
    END
  END tob_data[25]
  PIN tob_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 43.536 270.162 43.56 ;
    END
  END tob_data[26]
  PIN tob_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 44.784 270.162 44.808 ;
    END
  END tob_data[27]
  PIN tob_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 46.08 270.162 46.104 ;
    END
  END tob_data[28]
  PIN tob_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 47.328 270.162 47.352 ;
    END
  END tob_data[29]
  PIN tob_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 13.392 270.162 13.416 ;
    END
  END tob_data[2]
  PIN tob_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 48.576 270.162 48.6 ;
    END
  END tob_data[30]
  PIN tob_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 49.824 270.162 49.848 ;
    END
  END tob_data[31]
  PIN tob_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 51.072 270.162 51.096 ;
    END
  END tob_data[32]
  PIN tob_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 52.32 270.162 52.344 ;
    END
  END tob_data[33]
  PIN tob_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 53.616 270.162 53.64 ;
    END
  END tob_data[34]
  PIN tob_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 54.864 270.162 54.888 ;
    END
  END tob_data[35]
  PIN tob_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 56.112 270.162 56.136 ;
    END
  END tob_data[36]
  PIN tob_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 57.36 270.162 57.384 ;
    END
  END tob_data[37]
  PIN tob_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 58.608 270.162 58.632 ;
    END
  END tob_data[38]
  PIN tob_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 59.856 270.162 59.88 ;
    END
  END tob_data[39]
  PIN tob_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 14.64 270.162 14.664 ;
    END
  END tob_data[3]
  PIN tob_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 61.152 270.162 61.176 ;
    END
  END tob_data[40]
  PIN tob_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 62.4 270.162 62.424 ;
    END
  END tob_data[41]
  PIN tob_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 63.648 270.162 63.672 ;
    END
  END tob_data[42]
  PIN tob_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 64.896 270.162 64.92 ;
    END
  END tob_data[43]
  PIN tob_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 66.144 270.162 66.168 ;
    END
  END tob_data[44]
  PIN tob_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 67.44 270.162 67.464 ;
    END
  END tob_data[45]
  PIN tob_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 68.688 270.162 68.712 ;
    END
  END tob_data[46]
  PIN tob_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 69.936 270.162 69.96 ;
    END
  END tob_data[47]
  PIN tob_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 71.184 270.162 71.208 ;
    END
  END tob_data[48]
  PIN tob_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 72.432 270.162 72.456 ;
    END
  END tob_data[49]
  PIN tob_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 15.888 270.162 15.912 ;
    END
  END tob_data[4]
  PIN tob_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 73.68 270.162 73.704 ;
    END
  END tob_data[50]
  PIN tob_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 74.976 270.162 75 ;
    END
  END tob_data[51]
  PIN tob_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 76.224 270.162 76.248 ;
    END
  END tob_data[52]
  PIN tob_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 77.472 270.162 77.496 ;
    END
  END tob_data[53]
  PIN tob_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 78.72 270.162 78.744 ;
    END
  END tob_data[54]
  PIN tob_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 79.968 270.162 79.992 ;
    END
  END tob_data[55]
  PIN tob_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 81.216 270.162 81.24 ;
    END
  END tob_data[56]
  PIN tob_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 82.512 270.162 82.536 ;
    END
  END tob_data[57]
  PIN tob_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 83.76 270.162 83.784 ;
    END
  END tob_data[58]
  PIN tob_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 85.008 270.162 85.032 ;
    END
  END tob_data[59]
  PIN tob_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 17.136 270.162 17.16 ;
    END
  END tob_data[5]
  PIN tob_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 86.256 270.162 86.28 ;
    END
  END tob_data[60]
  PIN tob_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 87.504 270.162 87.528 ;
    END
  END tob_data[61]
  PIN tob_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 88.8 270.162 88.824 ;
    END
  END tob_data[62]
  PIN tob_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 90.048 270.162 90.072 ;
    END
  END tob_data[63]
  PIN tob_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 91.296 270.162 91.32 ;
    END
  END tob_data[64]
  PIN tob_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 92.544 270.162 92.568 ;
    END
  END tob_data[65]
  PIN tob_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 93.792 270.162 93.816 ;
    END
  END tob_data[66]
  PIN tob_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 95.04 270.162 95.064 ;
    END
  END tob_data[67]
  PIN tob_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 96.336 270.162 96.36 ;
    END
  END tob_data[68]
  PIN tob_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 97.584 270.162 97.608 ;
    END
  END tob_data[69]
  PIN tob_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 18.432 270.162 18.456 ;
    END
  END tob_data[6]
  PIN tob_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 98.832 270.162 98.856 ;
    END
  END tob_data[70]
  PIN tob_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 100.08 270.162 100.104 ;
    END
  END tob_data[71]
  PIN tob_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 101.328 270.162 101.352 ;
    END
  END tob_data[72]
  PIN tob_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 102.576 270.162 102.6 ;
    END
  END tob_data[73]
  PIN tob_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 103.872 270.162 103.896 ;
    END
  END tob_data[74]
  PIN tob_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 105.12 270.162 105.144 ;
    END
  END tob_data[75]
  PIN tob_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 106.368 270.162 106.392 ;
    END
  END tob_data[76]
  PIN tob_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 107.616 270.162 107.64 ;
    END
  END tob_data[77]
  PIN tob_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 108.864 270.162 108.888 ;
    END
  END tob_data[78]
  PIN tob_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 110.16 270.162 110.184 ;
    END
  END tob_data[79]
  PIN tob_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 19.68 270.162 19.704 ;
    END
  END tob_data[7]
  PIN tob_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 111.408 270.162 111.432 ;
    END
  END tob_data[80]
  PIN tob_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 112.656 270.162 112.68 ;
    END
  END tob_data[81]
  PIN tob_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 113.904 270.162 113.928 ;
    END
  END tob_data[82]
  PIN tob_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 115.152 270.162 115.176 ;
    END
  END tob_data[83]
  PIN tob_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 116.4 270.162 116.424 ;
    END
  END tob_data[84]
  PIN tob_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 117.696 270.162 117.72 ;
    END
  END tob_data[85]
  PIN tob_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 118.944 270.162 118.968 ;
    END
  END tob_data[86]
  PIN tob_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 120.192 270.162 120.216 ;
    END
  END tob_data[87]
  PIN tob_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 121.44 270.162 121.464 ;
    END
  END tob_data[88]
  PIN tob_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 122.688 270.162 122.712 ;
    END
  END tob_data[89]
  PIN tob_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 20.928 270.162 20.952 ;
    END
  END tob_data[8]
  PIN tob_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 123.936 270.162 123.96 ;
    END
  END tob_data[90]
  PIN tob_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 125.232 270.162 125.256 ;
    END
  END tob_data[91]
  PIN tob_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 126.48 270.162 126.504 ;
    END
  END tob_data[92]
  PIN tob_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 127.728 270.162 127.752 ;
    END
  END tob_data[93]
  PIN tob_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 128.976 270.162 129 ;
    END
  END tob_data[94]
  PIN tob_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 130.224 270.162 130.248 ;
    END
  END tob_data[95]
  PIN tob_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 131.52 270.162 131.544 ;
    END
  END tob_data[96]
  PIN tob_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 132.768 270.162 132.792 ;
    END
  END tob_data[97]
  PIN tob_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 134.016 270.162 134.04 ;
    END
  END tob_data[98]
  PIN tob_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 135.264 270.162 135.288 ;
    END
  END tob_data[99]
  PIN tob_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 22.176 270.162 22.2 ;
    END
  END tob_data[9]
  PIN tob_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  270.078 9.6 270.162 9.624 ;
    END
  END tob_valid
  PIN upd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.52 0.084 11.544 ;
    END
  END upd_data[0]
  PIN upd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.224 0.084 28.248 ;
    END
  END upd_data[10]
  PIN upd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.856 0.084 29.88 ;
    END
  END upd_data[11]
  PIN upd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.536 0.084 31.56 ;
    END
  END upd_data[12]
  PIN upd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.216 0.084 33.24 ;
    END
  END upd_data[13]
  PIN upd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.896 0.084 34.92 ;
    END
  END upd_data[14]
  PIN upd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.576 0.084 36.6 ;
    END
  END upd_data[15]
  PIN upd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.256 0.084 38.28 ;
    END
  END upd_data[16]
  PIN upd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.888 0.084 39.912 ;
    END
  END upd_data[17]
  PIN upd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.568 0.084 41.592 ;
    END
  END upd_data[18]
  PIN upd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.248 0.084 43.272 ;
    END
  END upd_data[19]
  PIN upd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.152 0.084 13.176 ;
    END
  END upd_data[1]
  PIN upd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.928 0.084 44.952 ;
    END
  END upd_data[20]
  PIN upd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.608 0.084 46.632 ;
    END
  END upd_data[21]
  PIN upd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.24 0.084 48.264 ;
    END
  END upd_data[22]
  PIN upd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.92 0.084 49.944 ;
    END
  END upd_data[23]
  PIN upd_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.6 0.084 51.624 ;
    END
  END upd_data[24]
  PIN upd_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.28 0.084 53.304 ;
    END
  END upd_data[25]
  PIN upd_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.96 0.084 54.984 ;
    END
  END upd_data[26]
  PIN upd_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.592 0.084 56.616 ;
    END
  END upd_data[27]
  PIN upd_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.272 0.084 58.296 ;
    END
  END upd_data[28]
  PIN upd_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.952 0.084 59.976 ;
    END
  END upd_data[29]
  PIN upd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.832 0.084 14.856 ;
    END
  END upd_data[2]
  PIN upd_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.632 0.084 61.656 ;
    END
  END upd_data[30]
  PIN upd_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.312 0.084 63.336 ;
    END
  END upd_data[31]
  PIN upd_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.992 0.084 65.016 ;
    END
  END upd_data[32]
  PIN upd_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.624 0.084 66.648 ;
    END
  END upd_data[33]
  PIN upd_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.304 0.084 68.328 ;
    END
  END upd_data[34]
  PIN upd_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.984 0.084 70.008 ;
    END
  END upd_data[35]
  PIN upd_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.664 0.084 71.688 ;
    END
  END upd_data[36]
  PIN upd_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.344 0.084 73.368 ;
    END
  END upd_data[37]
  PIN upd_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.976 0.084 75 ;
    END
  END upd_data[38]
  PIN upd_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.656 0.084 76.68 ;
    END
  END upd_data[39]
  PIN upd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.512 0.084 16.536 ;
    END
  END upd_data[3]
  PIN upd_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.336 0.084 78.36 ;
    END
  END upd_data[40]
  PIN upd_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.016 0.084 80.04 ;
    END
  END upd_data[41]
  PIN upd_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.084 81.72 ;
    END
  END upd_data[42]
  PIN upd_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.328 0.084 83.352 ;
    END
  END upd_data[43]
  PIN upd_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.008 0.084 85.032 ;
    END
  END upd_data[44]
  PIN upd_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.688 0.084 86.712 ;
    END
  END upd_data[45]
  PIN upd_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.368 0.084 88.392 ;
    END
  END upd_data[46]
  PIN upd_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.048 0.084 90.072 ;
    END
  END upd_data[47]
  PIN upd_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.728 0.084 91.752 ;
    END
  END upd_data[48]
  PIN upd_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.36 0.084 93.384 ;
    END
  END upd_data[49]
  PIN upd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.192 0.084 18.216 ;
    END
  END upd_data[4]
  PIN upd_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.04 0.084 95.064 ;
    END
  END upd_data[50]
  PIN upd_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.72 0.084 96.744 ;
    END
  END upd_data[51]
  PIN upd_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.4 0.084 98.424 ;
    END
  END upd_data[52]
  PIN upd_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.08 0.084 100.104 ;
    END
  END upd_data[53]
  PIN upd_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.712 0.084 101.736 ;
    END
  END upd_data[54]
  PIN upd_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.392 0.084 103.416 ;
    END
  END upd_data[55]
  PIN upd_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.072 0.084 105.096 ;
    END
  END upd_data[56]
  PIN upd_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.752 0.084 106.776 ;
    END
  END upd_data[57]
  PIN upd_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.432 0.084 108.456 ;
    END
  END upd_data[58]
  PIN upd_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.064 0.084 110.088 ;
    END
  END upd_data[59]
  PIN upd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.872 0.084 19.896 ;
    END
  END upd_data[5]
  PIN upd_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.744 0.084 111.768 ;
    END
  END upd_data[60]
  PIN upd_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.424 0.084 113.448 ;
    END
  END upd_data[61]
  PIN upd_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.104 0.084 115.128 ;
    END
  END upd_data[62]
  PIN upd_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.784 0.084 116.808 ;
    END
  END upd_data[63]
  PIN upd_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.416 0.084 118.44 ;
    END
  END upd_data[64]
  PIN upd_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.096 0.084 120.12 ;
    END
  END upd_data[65]
  PIN upd_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.776 0.084 121.8 ;
    END
  END upd_data[66]
  PIN upd_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.456 0.084 123.48 ;
    END
  END upd_data[67]
  PIN upd_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.136 0.084 125.16 ;
    END
  END upd_data[68]
  PIN upd_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.816 0.084 126.84 ;
    END
  END upd_data[69]
  PIN upd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.504 0.084 21.528 ;
    END
  END upd_data[6]
  PIN upd_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.448 0.084 128.472 ;
    END
  END upd_data[70]
  PIN upd_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.128 0.084 130.152 ;
    END
  END upd_data[71]
  PIN upd_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.808 0.084 131.832 ;
    END
  END upd_data[72]
  PIN upd_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.488 0.084 133.512 ;
    END
  END upd_data[73]
  PIN upd_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.168 0.084 135.192 ;
    END
  END upd_data[74]
  PIN upd_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.8 0.084 136.824 ;
    END
  END upd_data[75]
  PIN upd_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.48 0.084 138.504 ;
    END
  END upd_data[76]
  PIN upd_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.16 0.084 140.184 ;
    END
  END upd_data[77]
  PIN upd_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.84 0.084 141.864 ;
    END
  END upd_data[78]
  PIN upd_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.52 0.084 143.544 ;
    END
  END upd_data[79]
  PIN upd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.184 0.084 23.208 ;
    END
  END upd_data[7]
  PIN upd_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.152 0.084 145.176 ;
    END
  END upd_data[80]
  PIN upd_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.832 0.084 146.856 ;
    END
  END upd_data[81]
  PIN upd_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.512 0.084 148.536 ;
    END
  END upd_data[82]
  PIN upd_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.192 0.084 150.216 ;
    END
  END upd_data[83]
  PIN upd_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 151.872 0.084 151.896 ;
    END
  END upd_data[84]
  PIN upd_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.552 0.084 153.576 ;
    END
  END upd_data[85]
  PIN upd_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.184 0.084 155.208 ;
    END
  END upd_data[86]
  PIN upd_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.864 0.084 156.888 ;
    END
  END upd_data[87]
  PIN upd_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 158.544 0.084 158.568 ;
    END
  END upd_data[88]
  PIN upd_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 160.224 0.084 160.248 ;
    END
  END upd_data[89]
  PIN upd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.864 0.084 24.888 ;
    END
  END upd_data[8]
  PIN upd_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 161.904 0.084 161.928 ;
    END
  END upd_data[90]
  PIN upd_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 163.536 0.084 163.56 ;
    END
  END upd_data[91]
  PIN upd_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 165.216 0.084 165.24 ;
    END
  END upd_data[92]
  PIN upd_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 166.896 0.084 166.92 ;
    END
  END upd_data[93]
  PIN upd_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.576 0.084 168.6 ;
    END
  END upd_data[94]
  PIN upd_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.256 0.084 170.28 ;
    END
  END upd_data[95]
  PIN upd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.544 0.084 26.568 ;
    END
  END upd_data[9]
  PIN upd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.84 0.084 9.864 ;
    END
  END upd_valid
  OBS
    LAYER LVTN ;
     RECT  0 0 270.162 180.09 ;
    LAYER LVTP ;
     RECT  0 0 270.162 180.09 ;
    LAYER RVTN ;
     RECT  0 0 270.162 180.09 ;
    LAYER RVTP ;
     RECT  0 0 270.162 180.09 ;
    LAYER M1 ;
     RECT  0 0 270.162 180.09 ;
    LAYER M2 ;
     RECT  0 0 270.162 180.09 ;
    LAYER M3 ;
     RECT  0 0 270.162 180.09 ;
    LAYER M4 ;
     RECT  0 0 270.162 180.09 ;
    LAYER M5 ;
     RECT  0 0 270.162 180.09 ;
    LAYER M6 ;
     RECT  0 0 270.162 180.09 ;
    LAYER M7 ;
     RECT  0 0 270.162 180.09 ;
  END
END price_index
END LIBRARY
