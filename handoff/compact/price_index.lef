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
  SIZE 229.986 BY 180.09 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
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
        RECT  114.96 0 114.984 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.8 0 112.824 0.084 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.32 0 106.344 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.64 0 110.664 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 0 89.064 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.2 0 91.224 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 0 93.384 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.68 0 97.704 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 0 99.864 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102 0 102.024 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.16 0 104.184 0.084 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.48 0 108.504 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.12 0 117.144 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.28 0 119.304 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.44 0 121.464 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.6 0 123.624 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.76 0 125.784 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.92 0 127.944 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.08 0 130.104 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.24 0 132.264 0.084 ;
    END
  END scan_out[7]
  PIN tob_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 10.896 229.986 10.92 ;
    END
  END tob_data[0]
  PIN tob_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 136.512 229.986 136.536 ;
    END
  END tob_data[100]
  PIN tob_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 137.76 229.986 137.784 ;
    END
  END tob_data[101]
  PIN tob_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 139.056 229.986 139.08 ;
    END
  END tob_data[102]
  PIN tob_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 140.304 229.986 140.328 ;
    END
  END tob_data[103]
  PIN tob_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 141.552 229.986 141.576 ;
    END
  END tob_data[104]
  PIN tob_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 142.8 229.986 142.824 ;
    END
  END tob_data[105]
  PIN tob_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 144.048 229.986 144.072 ;
    END
  END tob_data[106]
  PIN tob_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 145.296 229.986 145.32 ;
    END
  END tob_data[107]
  PIN tob_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 146.592 229.986 146.616 ;
    END
  END tob_data[108]
  PIN tob_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 147.84 229.986 147.864 ;
    END
  END tob_data[109]
  PIN tob_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 23.424 229.986 23.448 ;
    END
  END tob_data[10]
  PIN tob_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 149.088 229.986 149.112 ;
    END
  END tob_data[110]
  PIN tob_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 150.336 229.986 150.36 ;
    END
  END tob_data[111]
  PIN tob_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 151.584 229.986 151.608 ;
    END
  END tob_data[112]
  PIN tob_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 152.832 229.986 152.856 ;
    END
  END tob_data[113]
  PIN tob_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 154.128 229.986 154.152 ;
    END
  END tob_data[114]
  PIN tob_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 155.376 229.986 155.4 ;
    END
  END tob_data[115]
  PIN tob_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 156.624 229.986 156.648 ;
    END
  END tob_data[116]
  PIN tob_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 157.872 229.986 157.896 ;
    END
  END tob_data[117]
  PIN tob_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 159.12 229.986 159.144 ;
    END
  END tob_data[118]
  PIN tob_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 160.416 229.986 160.44 ;
    END
  END tob_data[119]
  PIN tob_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 24.72 229.986 24.744 ;
    END
  END tob_data[11]
  PIN tob_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 161.664 229.986 161.688 ;
    END
  END tob_data[120]
  PIN tob_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 162.912 229.986 162.936 ;
    END
  END tob_data[121]
  PIN tob_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 164.16 229.986 164.184 ;
    END
  END tob_data[122]
  PIN tob_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 165.408 229.986 165.432 ;
    END
  END tob_data[123]
  PIN tob_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 166.656 229.986 166.68 ;
    END
  END tob_data[124]
  PIN tob_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 167.952 229.986 167.976 ;
    END
  END tob_data[125]
  PIN tob_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 169.2 229.986 169.224 ;
    END
  END tob_data[126]
  PIN tob_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 170.448 229.986 170.472 ;
    END
  END tob_data[127]
  PIN tob_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 25.968 229.986 25.992 ;
    END
  END tob_data[12]
  PIN tob_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 27.216 229.986 27.24 ;
    END
  END tob_data[13]
  PIN tob_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 28.464 229.986 28.488 ;
    END
  END tob_data[14]
  PIN tob_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 29.712 229.986 29.736 ;
    END
  END tob_data[15]
  PIN tob_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 30.96 229.986 30.984 ;
    END
  END tob_data[16]
  PIN tob_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 32.256 229.986 32.28 ;
    END
  END tob_data[17]
  PIN tob_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 33.504 229.986 33.528 ;
    END
  END tob_data[18]
  PIN tob_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 34.752 229.986 34.776 ;
    END
  END tob_data[19]
  PIN tob_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 12.144 229.986 12.168 ;
    END
  END tob_data[1]
  PIN tob_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 36 229.986 36.024 ;
    END
  END tob_data[20]
  PIN tob_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 37.248 229.986 37.272 ;
    END
  END tob_data[21]
  PIN tob_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 38.496 229.986 38.52 ;
    END
  END tob_data[22]
  PIN tob_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 39.792 229.986 39.816 ;
    END
  END tob_data[23]
  PIN tob_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 41.04 229.986 41.064 ;
    END
  END tob_data[24]
  PIN tob_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 42.288 229.986 42.312 ;
    END
  END tob_data[25]
  PIN tob_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 43.536 229.986 43.56 ;
    END
  END tob_data[26]
  PIN tob_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 44.784 229.986 44.808 ;
    END
  END tob_data[27]
  PIN tob_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 46.08 229.986 46.104 ;
    END
  END tob_data[28]
  PIN tob_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 47.328 229.986 47.352 ;
    END
  END tob_data[29]
  PIN tob_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 13.392 229.986 13.416 ;
    END
  END tob_data[2]
  PIN tob_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 48.576 229.986 48.6 ;
    END
  END tob_data[30]
  PIN tob_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 49.824 229.986 49.848 ;
    END
  END tob_data[31]
  PIN tob_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 51.072 229.986 51.096 ;
    END
  END tob_data[32]
  PIN tob_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 52.32 229.986 52.344 ;
    END
  END tob_data[33]
  PIN tob_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 53.616 229.986 53.64 ;
    END
  END tob_data[34]
  PIN tob_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 54.864 229.986 54.888 ;
    END
  END tob_data[35]
  PIN tob_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 56.112 229.986 56.136 ;
    END
  END tob_data[36]
  PIN tob_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 57.36 229.986 57.384 ;
    END
  END tob_data[37]
  PIN tob_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 58.608 229.986 58.632 ;
    END
  END tob_data[38]
  PIN tob_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 59.856 229.986 59.88 ;
    END
  END tob_data[39]
  PIN tob_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 14.64 229.986 14.664 ;
    END
  END tob_data[3]
  PIN tob_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 61.152 229.986 61.176 ;
    END
  END tob_data[40]
  PIN tob_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 62.4 229.986 62.424 ;
    END
  END tob_data[41]
  PIN tob_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 63.648 229.986 63.672 ;
    END
  END tob_data[42]
  PIN tob_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 64.896 229.986 64.92 ;
    END
  END tob_data[43]
  PIN tob_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 66.144 229.986 66.168 ;
    END
  END tob_data[44]
  PIN tob_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 67.44 229.986 67.464 ;
    END
  END tob_data[45]
  PIN tob_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 68.688 229.986 68.712 ;
    END
  END tob_data[46]
  PIN tob_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 69.936 229.986 69.96 ;
    END
  END tob_data[47]
  PIN tob_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 71.184 229.986 71.208 ;
    END
  END tob_data[48]
  PIN tob_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 72.432 229.986 72.456 ;
    END
  END tob_data[49]
  PIN tob_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 15.888 229.986 15.912 ;
    END
  END tob_data[4]
  PIN tob_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 73.68 229.986 73.704 ;
    END
  END tob_data[50]
  PIN tob_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 74.976 229.986 75 ;
    END
  END tob_data[51]
  PIN tob_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 76.224 229.986 76.248 ;
    END
  END tob_data[52]
  PIN tob_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 77.472 229.986 77.496 ;
    END
  END tob_data[53]
  PIN tob_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 78.72 229.986 78.744 ;
    END
  END tob_data[54]
  PIN tob_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 79.968 229.986 79.992 ;
    END
  END tob_data[55]
  PIN tob_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 81.216 229.986 81.24 ;
    END
  END tob_data[56]
  PIN tob_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 82.512 229.986 82.536 ;
    END
  END tob_data[57]
  PIN tob_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 83.76 229.986 83.784 ;
    END
  END tob_data[58]
  PIN tob_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 85.008 229.986 85.032 ;
    END
  END tob_data[59]
  PIN tob_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 17.136 229.986 17.16 ;
    END
  END tob_data[5]
  PIN tob_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 86.256 229.986 86.28 ;
    END
  END tob_data[60]
  PIN tob_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 87.504 229.986 87.528 ;
    END
  END tob_data[61]
  PIN tob_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 88.8 229.986 88.824 ;
    END
  END tob_data[62]
  PIN tob_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 90.048 229.986 90.072 ;
    END
  END tob_data[63]
  PIN tob_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 91.296 229.986 91.32 ;
    END
  END tob_data[64]
  PIN tob_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 92.544 229.986 92.568 ;
    END
  END tob_data[65]
  PIN tob_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 93.792 229.986 93.816 ;
    END
  END tob_data[66]
  PIN tob_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 95.04 229.986 95.064 ;
    END
  END tob_data[67]
  PIN tob_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 96.336 229.986 96.36 ;
    END
  END tob_data[68]
  PIN tob_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 97.584 229.986 97.608 ;
    END
  END tob_data[69]
  PIN tob_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 18.432 229.986 18.456 ;
    END
  END tob_data[6]
  PIN tob_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 98.832 229.986 98.856 ;
    END
  END tob_data[70]
  PIN tob_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 100.08 229.986 100.104 ;
    END
  END tob_data[71]
  PIN tob_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 101.328 229.986 101.352 ;
    END
  END tob_data[72]
  PIN tob_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 102.576 229.986 102.6 ;
    END
  END tob_data[73]
  PIN tob_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 103.872 229.986 103.896 ;
    END
  END tob_data[74]
  PIN tob_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 105.12 229.986 105.144 ;
    END
  END tob_data[75]
  PIN tob_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 106.368 229.986 106.392 ;
    END
  END tob_data[76]
  PIN tob_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 107.616 229.986 107.64 ;
    END
  END tob_data[77]
  PIN tob_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 108.864 229.986 108.888 ;
    END
  END tob_data[78]
  PIN tob_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 110.16 229.986 110.184 ;
    END
  END tob_data[79]
  PIN tob_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 19.68 229.986 19.704 ;
    END
  END tob_data[7]
  PIN tob_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 111.408 229.986 111.432 ;
    END
  END tob_data[80]
  PIN tob_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 112.656 229.986 112.68 ;
    END
  END tob_data[81]
  PIN tob_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 113.904 229.986 113.928 ;
    END
  END tob_data[82]
  PIN tob_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 115.152 229.986 115.176 ;
    END
  END tob_data[83]
  PIN tob_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 116.4 229.986 116.424 ;
    END
  END tob_data[84]
  PIN tob_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 117.696 229.986 117.72 ;
    END
  END tob_data[85]
  PIN tob_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 118.944 229.986 118.968 ;
    END
  END tob_data[86]
  PIN tob_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 120.192 229.986 120.216 ;
    END
  END tob_data[87]
  PIN tob_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 121.44 229.986 121.464 ;
    END
  END tob_data[88]
  PIN tob_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 122.688 229.986 122.712 ;
    END
  END tob_data[89]
  PIN tob_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 20.928 229.986 20.952 ;
    END
  END tob_data[8]
  PIN tob_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 123.936 229.986 123.96 ;
    END
  END tob_data[90]
  PIN tob_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 125.232 229.986 125.256 ;
    END
  END tob_data[91]
  PIN tob_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 126.48 229.986 126.504 ;
    END
  END tob_data[92]
  PIN tob_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 127.728 229.986 127.752 ;
    END
  END tob_data[93]
  PIN tob_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 128.976 229.986 129 ;
    END
  END tob_data[94]
  PIN tob_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 130.224 229.986 130.248 ;
    END
  END tob_data[95]
  PIN tob_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 131.52 229.986 131.544 ;
    END
  END tob_data[96]
  PIN tob_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 132.768 229.986 132.792 ;
    END
  END tob_data[97]
  PIN tob_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 134.016 229.986 134.04 ;
    END
  END tob_data[98]
  PIN tob_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 135.264 229.986 135.288 ;
    END
  END tob_data[99]
  PIN tob_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 22.176 229.986 22.2 ;
    END
  END tob_data[9]
  PIN tob_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.902 9.6 229.986 9.624 ;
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
     RECT  0 0 229.986 180.09 ;
    LAYER LVTP ;
     RECT  0 0 229.986 180.09 ;
    LAYER RVTN ;
     RECT  0 0 229.986 180.09 ;
    LAYER RVTP ;
     RECT  0 0 229.986 180.09 ;
    LAYER M1 ;
     RECT  0 0 229.986 180.09 ;
    LAYER M2 ;
     RECT  0 0 229.986 180.09 ;
    LAYER M3 ;
     RECT  0 0 229.986 180.09 ;
    LAYER M4 ;
     RECT  0 0 229.986 180.09 ;
    LAYER M5 ;
     RECT  0 0 229.986 180.09 ;
    LAYER M6 ;
     RECT  0 0 229.986 180.09 ;
    LAYER M7 ;
     RECT  0 0 229.986 180.09 ;
  END
END price_index
END LIBRARY
