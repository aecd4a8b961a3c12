# Written by make handoff-pin-reference from release 1.1's hand-off abstract, without its obstructions and comments
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO stevia_cls
  FOREIGN stevia_cls 0 0 ;
  CLASS BLOCK ;
  SIZE 698.814 BY 349.38 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  351.552 174.402 351.576 174.594 ;
    END
  END clk
  PIN req_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.416 0.084 10.44 ;
    END
  END req_data[0]
  PIN req_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.272 0.084 100.296 ;
    END
  END req_data[100]
  PIN req_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.136 0.084 101.16 ;
    END
  END req_data[101]
  PIN req_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102 0.084 102.024 ;
    END
  END req_data[102]
  PIN req_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.864 0.084 102.888 ;
    END
  END req_data[103]
  PIN req_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.728 0.084 103.752 ;
    END
  END req_data[104]
  PIN req_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.592 0.084 104.616 ;
    END
  END req_data[105]
  PIN req_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.456 0.084 105.48 ;
    END
  END req_data[106]
  PIN req_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.32 0.084 106.344 ;
    END
  END req_data[107]
  PIN req_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.184 0.084 107.208 ;
    END
  END req_data[108]
  PIN req_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.048 0.084 108.072 ;
    END
  END req_data[109]
  PIN req_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.056 0.084 19.08 ;
    END
  END req_data[10]
  PIN req_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.912 0.084 108.936 ;
    END
  END req_data[110]
  PIN req_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.776 0.084 109.8 ;
    END
  END req_data[111]
  PIN req_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.64 0.084 110.664 ;
    END
  END req_data[112]
  PIN req_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.504 0.084 111.528 ;
    END
  END req_data[113]
  PIN req_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.368 0.084 112.392 ;
    END
  END req_data[114]
  PIN req_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.232 0.084 113.256 ;
    END
  END req_data[115]
  PIN req_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.096 0.084 114.12 ;
    END
  END req_data[116]
  PIN req_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.96 0.084 114.984 ;
    END
  END req_data[117]
  PIN req_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.824 0.084 115.848 ;
    END
  END req_data[118]
  PIN req_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.688 0.084 116.712 ;
    END
  END req_data[119]
  PIN req_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.92 0.084 19.944 ;
    END
  END req_data[11]
  PIN req_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.552 0.084 117.576 ;
    END
  END req_data[120]
  PIN req_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.416 0.084 118.44 ;
    END
  END req_data[121]
  PIN req_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.28 0.084 119.304 ;
    END
  END req_data[122]
  PIN req_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.144 0.084 120.168 ;
    END
  END req_data[123]
  PIN req_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.008 0.084 121.032 ;
    END
  END req_data[124]
  PIN req_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.872 0.084 121.896 ;
    END
  END req_data[125]
  PIN req_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.736 0.084 122.76 ;
    END
  END req_data[126]
  PIN req_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.6 0.084 123.624 ;
    END
  END req_data[127]
  PIN req_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.784 0.084 20.808 ;
    END
  END req_data[12]
  PIN req_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.648 0.084 21.672 ;
    END
  END req_data[13]
  PIN req_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.512 0.084 22.536 ;
    END
  END req_data[14]
  PIN req_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.376 0.084 23.4 ;
    END
  END req_data[15]
  PIN req_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.24 0.084 24.264 ;
    END
  END req_data[16]
  PIN req_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.104 0.084 25.128 ;
    END
  END req_data[17]
  PIN req_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.968 0.084 25.992 ;
    END
  END req_data[18]
  PIN req_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.832 0.084 26.856 ;
    END
  END req_data[19]
  PIN req_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.28 0.084 11.304 ;
    END
  END req_data[1]
  PIN req_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.696 0.084 27.72 ;
    END
  END req_data[20]
  PIN req_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.56 0.084 28.584 ;
    END
  END req_data[21]
  PIN req_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.424 0.084 29.448 ;
    END
  END req_data[22]
  PIN req_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.288 0.084 30.312 ;
    END
  END req_data[23]
  PIN req_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.152 0.084 31.176 ;
    END
  END req_data[24]
  PIN req_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.016 0.084 32.04 ;
    END
  END req_data[25]
  PIN req_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.88 0.084 32.904 ;
    END
  END req_data[26]
  PIN req_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.744 0.084 33.768 ;
    END
  END req_data[27]
  PIN req_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.608 0.084 34.632 ;
    END
  END req_data[28]
  PIN req_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.472 0.084 35.496 ;
    END
  END req_data[29]
  PIN req_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.144 0.084 12.168 ;
    END
  END req_data[2]
  PIN req_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.336 0.084 36.36 ;
    END
  END req_data[30]
  PIN req_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.2 0.084 37.224 ;
    END
  END req_data[31]
  PIN req_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.064 0.084 38.088 ;
    END
  END req_data[32]
  PIN req_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.928 0.084 38.952 ;
    END
  END req_data[33]
  PIN req_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.792 0.084 39.816 ;
    END
  END req_data[34]
  PIN req_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.656 0.084 40.68 ;
    END
  END req_data[35]
  PIN req_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.52 0.084 41.544 ;
    END
  END req_data[36]
  PIN req_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.384 0.084 42.408 ;
    END
  END req_data[37]
  PIN req_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.248 0.084 43.272 ;
    END
  END req_data[38]
  PIN req_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.112 0.084 44.136 ;
    END
  END req_data[39]
  PIN req_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.008 0.084 13.032 ;
    END
  END req_data[3]
  PIN req_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.976 0.084 45 ;
    END
  END req_data[40]
  PIN req_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.84 0.084 45.864 ;
    END
  END req_data[41]
  PIN req_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.704 0.084 46.728 ;
    END
  END req_data[42]
  PIN req_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.568 0.084 47.592 ;
    END
  END req_data[43]
  PIN req_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.432 0.084 48.456 ;
    END
  END req_data[44]
  PIN req_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.296 0.084 49.32 ;
    END
  END req_data[45]
  PIN req_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.16 0.084 50.184 ;
    END
  END req_data[46]
  PIN req_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.024 0.084 51.048 ;
    END
  END req_data[47]
  PIN req_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.888 0.084 51.912 ;
    END
  END req_data[48]
  PIN req_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.752 0.084 52.776 ;
    END
  END req_data[49]
  PIN req_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.872 0.084 13.896 ;
    END
  END req_data[4]
  PIN req_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.616 0.084 53.64 ;
    END
  END req_data[50]
  PIN req_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.48 0.084 54.504 ;
    END
  END req_data[51]
  PIN req_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.344 0.084 55.368 ;
    END
  END req_data[52]
  PIN req_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.208 0.084 56.232 ;
    END
  END req_data[53]
  PIN req_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.072 0.084 57.096 ;
    END
  END req_data[54]
  PIN req_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.936 0.084 57.96 ;
    END
  END req_data[55]
  PIN req_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.8 0.084 58.824 ;
    END
  END req_data[56]
  PIN req_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.664 0.084 59.688 ;
    END
  END req_data[57]
  PIN req_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.528 0.084 60.552 ;
    END
  END req_data[58]
  PIN req_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.392 0.084 61.416 ;
    END
  END req_data[59]
  PIN req_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.736 0.084 14.76 ;
    END
  END req_data[5]
  PIN req_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.256 0.084 62.28 ;
    END
  END req_data[60]
  PIN req_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.12 0.084 63.144 ;
    END
  END req_data[61]
  PIN req_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.984 0.084 64.008 ;
    END
  END req_data[62]
  PIN req_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.084 64.872 ;
    END
  END req_data[63]
  PIN req_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.168 0.084 69.192 ;
    END
  END req_data[64]
  PIN req_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.032 0.084 70.056 ;
    END
  END req_data[65]
  PIN req_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.896 0.084 70.92 ;
    END
  END req_data[66]
  PIN req_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.76 0.084 71.784 ;
    END
  END req_data[67]
  PIN req_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.624 0.084 72.648 ;
    END
  END req_data[68]
  PIN req_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.488 0.084 73.512 ;
    END
  END req_data[69]
  PIN req_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.6 0.084 15.624 ;
    END
  END req_data[6]
  PIN req_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.352 0.084 74.376 ;
    END
  END req_data[70]
  PIN req_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.216 0.084 75.24 ;
    END
  END req_data[71]
  PIN req_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.08 0.084 76.104 ;
    END
  END req_data[72]
  PIN req_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.944 0.084 76.968 ;
    END
  END req_data[73]
  PIN req_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.808 0.084 77.832 ;
    END
  END req_data[74]
  PIN req_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.672 0.084 78.696 ;
    END
  END req_data[75]
  PIN req_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.536 0.084 79.56 ;
    END
  END req_data[76]
  PIN req_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.4 0.084 80.424 ;
    END
  END req_data[77]
  PIN req_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.264 0.084 81.288 ;
    END
  END req_data[78]
  PIN req_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.128 0.084 82.152 ;
    END
  END req_data[79]
  PIN req_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.464 0.084 16.488 ;
    END
  END req_data[7]
  PIN req_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.992 0.084 83.016 ;
    END
  END req_data[80]
  PIN req_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.856 0.084 83.88 ;
    END
  END req_data[81]
  PIN req_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.72 0.084 84.744 ;
    END
  END req_data[82]
  PIN req_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.584 0.084 85.608 ;
    END
  END req_data[83]
  PIN req_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.448 0.084 86.472 ;
    END
  END req_data[84]
  PIN req_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.312 0.084 87.336 ;
    END
  END req_data[85]
  PIN req_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.176 0.084 88.2 ;
    END
  END req_data[86]
  PIN req_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.04 0.084 89.064 ;
    END
  END req_data[87]
  PIN req_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.904 0.084 89.928 ;
    END
  END req_data[88]
  PIN req_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.768 0.084 90.792 ;
    END
  END req_data[89]
  PIN req_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.328 0.084 17.352 ;
    END
  END req_data[8]
  PIN req_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.632 0.084 91.656 ;
    END
  END req_data[90]
  PIN req_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.496 0.084 92.52 ;
    END
  END req_data[91]
  PIN req_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.36 0.084 93.384 ;
    END
  END req_data[92]
  PIN req_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.224 0.084 94.248 ;
    END
  END req_data[93]
  PIN req_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.088 0.084 95.112 ;
    END
  END req_data[94]
  PIN req_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.952 0.084 95.976 ;
    END
  END req_data[95]
  PIN req_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.816 0.084 96.84 ;
    END
  END req_data[96]
  PIN req_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.68 0.084 97.704 ;
    END
  END req_data[97]
  PIN req_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.544 0.084 98.568 ;
    END
  END req_data[98]
  PIN req_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.408 0.084 99.432 ;
    END
  END req_data[99]
  PIN req_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.192 0.084 18.216 ;
    END
  END req_data[9]
  PIN req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.304 0.084 68.328 ;
    END
  END req_ready
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.44 0.084 67.464 ;
    END
  END req_valid
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  619.968 174.402 619.992 174.594 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  629.568 174.402 629.592 174.594 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  630.528 174.402 630.552 174.594 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  631.488 174.402 631.512 174.594 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  632.448 174.402 632.472 174.594 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  633.408 174.402 633.432 174.594 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  634.368 174.402 634.392 174.594 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  635.328 174.402 635.352 174.594 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  636.288 174.402 636.312 174.594 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  637.248 174.402 637.272 174.594 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  638.208 174.402 638.232 174.594 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  620.928 174.402 620.952 174.594 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  639.168 174.402 639.192 174.594 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  640.128 174.402 640.152 174.594 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  641.088 174.402 641.112 174.594 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  642.048 174.402 642.072 174.594 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  643.008 174.402 643.032 174.594 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  643.968 174.402 643.992 174.594 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  644.928 174.402 644.952 174.594 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  645.888 174.402 645.912 174.594 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  646.848 174.402 646.872 174.594 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  647.808 174.402 647.832 174.594 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  621.888 174.402 621.912 174.594 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  648.768 174.402 648.792 174.594 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  649.728 174.402 649.752 174.594 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  650.688 174.402 650.712 174.594 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  651.648 174.402 651.672 174.594 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  652.608 174.402 652.632 174.594 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  653.568 174.402 653.592 174.594 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  654.528 174.402 654.552 174.594 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  655.488 174.402 655.512 174.594 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  656.448 174.402 656.472 174.594 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  657.408 174.402 657.432 174.594 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  622.848 174.402 622.872 174.594 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  658.368 174.402 658.392 174.594 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  659.328 174.402 659.352 174.594 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  660.288 174.402 660.312 174.594 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  661.248 174.402 661.272 174.594 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  662.208 174.402 662.232 174.594 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  663.168 174.402 663.192 174.594 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  664.128 174.402 664.152 174.594 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  665.088 174.402 665.112 174.594 ;
    END
  END res_data[47]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  623.808 174.402 623.832 174.594 ;
    END
  END res_data[4]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  624.768 174.402 624.792 174.594 ;
    END
  END res_data[5]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  625.728 174.402 625.752 174.594 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  626.688 174.402 626.712 174.594 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  627.648 174.402 627.672 174.594 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  628.608 174.402 628.632 174.594 ;
    END
  END res_data[9]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  619.008 174.402 619.032 174.594 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.712 0.084 65.736 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.576 0.084 66.6 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.504 0.084 3.528 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.368 0.084 4.392 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.232 0.084 5.256 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.096 0.084 6.12 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.96 0.084 6.984 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.824 0.084 7.848 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.688 0.084 8.712 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.552 0.084 9.576 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  355.392 174.402 355.416 174.594 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  356.352 174.402 356.376 174.594 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  357.312 174.402 357.336 174.594 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  358.272 174.402 358.296 174.594 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  359.232 174.402 359.256 174.594 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  360.192 174.402 360.216 174.594 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  361.152 174.402 361.176 174.594 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  362.112 174.402 362.136 174.594 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  686.5 2.151 688.5 173.69 ;
        RECT  676.5 2.151 678.5 173.69 ;
        RECT  666.5 2.151 668.5 173.69 ;
        RECT  656.5 2.151 658.5 173.69 ;
        RECT  646.5 2.151 648.5 173.69 ;
        RECT  636.5 2.151 638.5 173.69 ;
        RECT  626.5 2.151 628.5 173.69 ;
        RECT  616.5 2.151 618.5 173.69 ;
        RECT  606.5 2.151 608.5 173.69 ;
        RECT  596.5 2.151 598.5 173.69 ;
        RECT  586.5 2.151 588.5 173.69 ;
        RECT  576.5 2.151 578.5 173.69 ;
        RECT  566.5 2.151 568.5 173.69 ;
        RECT  556.5 2.151 558.5 173.69 ;
        RECT  546.5 2.151 548.5 173.69 ;
        RECT  536.5 2.151 538.5 173.69 ;
        RECT  526.5 2.151 528.5 173.69 ;
        RECT  516.5 2.151 518.5 173.69 ;
        RECT  506.5 2.151 508.5 173.69 ;
        RECT  496.5 2.151 498.5 173.69 ;
        RECT  486.5 2.151 488.5 173.69 ;
        RECT  476.5 2.151 478.5 173.69 ;
        RECT  466.5 2.151 468.5 173.69 ;
        RECT  456.5 2.151 458.5 173.69 ;
        RECT  446.5 2.151 448.5 173.69 ;
        RECT  436.5 2.151 438.5 173.69 ;
        RECT  426.5 2.151 428.5 173.69 ;
        RECT  416.5 2.151 418.5 173.69 ;
        RECT  406.5 2.151 408.5 173.69 ;
        RECT  396.5 2.151 398.5 173.69 ;
        RECT  386.5 2.151 388.5 173.69 ;
        RECT  376.5 2.151 378.5 173.69 ;
        RECT  366.5 2.151 368.5 173.69 ;
        RECT  356.5 2.151 358.5 173.69 ;
        RECT  346.5 2.151 348.5 173.69 ;
        RECT  336.5 2.151 338.5 347.229 ;
        RECT  326.5 2.151 328.5 347.229 ;
        RECT  316.5 2.151 318.5 347.229 ;
        RECT  306.5 2.151 308.5 347.229 ;
        RECT  296.5 2.151 298.5 347.229 ;
        RECT  286.5 2.151 288.5 347.229 ;
        RECT  276.5 2.151 278.5 347.229 ;
        RECT  266.5 2.151 268.5 347.229 ;
        RECT  256.5 2.151 258.5 347.229 ;
        RECT  246.5 2.151 248.5 347.229 ;
        RECT  236.5 2.151 238.5 347.229 ;
        RECT  226.5 2.151 228.5 347.229 ;
        RECT  216.5 2.151 218.5 347.229 ;
        RECT  206.5 2.151 208.5 347.229 ;
        RECT  196.5 2.151 198.5 347.229 ;
        RECT  186.5 2.151 188.5 347.229 ;
        RECT  176.5 2.151 178.5 347.229 ;
        RECT  166.5 2.151 168.5 347.229 ;
        RECT  156.5 2.151 158.5 347.229 ;
        RECT  146.5 2.151 148.5 347.229 ;
        RECT  136.5 2.151 138.5 347.229 ;
        RECT  126.5 2.151 128.5 347.229 ;
        RECT  116.5 2.151 118.5 347.229 ;
        RECT  106.5 2.151 108.5 347.229 ;
        RECT  96.5 2.151 98.5 347.229 ;
        RECT  86.5 2.151 88.5 347.229 ;
        RECT  76.5 2.151 78.5 347.229 ;
        RECT  66.5 2.151 68.5 347.229 ;
        RECT  56.5 2.151 58.5 347.229 ;
        RECT  46.5 2.151 48.5 347.229 ;
        RECT  36.5 2.151 38.5 347.229 ;
        RECT  26.5 2.151 28.5 347.229 ;
        RECT  16.5 2.151 18.5 347.229 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  691.5 2.151 693.5 173.69 ;
        RECT  681.5 2.151 683.5 173.69 ;
        RECT  671.5 2.151 673.5 173.69 ;
        RECT  661.5 2.151 663.5 173.69 ;
        RECT  651.5 2.151 653.5 173.69 ;
        RECT  641.5 2.151 643.5 173.69 ;
        RECT  631.5 2.151 633.5 173.69 ;
        RECT  621.5 2.151 623.5 173.69 ;
        RECT  611.5 2.151 613.5 173.69 ;
        RECT  601.5 2.151 603.5 173.69 ;
        RECT  591.5 2.151 593.5 173.69 ;
        RECT  581.5 2.151 583.5 173.69 ;
        RECT  571.5 2.151 573.5 173.69 ;
        RECT  561.5 2.151 563.5 173.69 ;
        RECT  551.5 2.151 553.5 173.69 ;
        RECT  541.5 2.151 543.5 173.69 ;
        RECT  531.5 2.151 533.5 173.69 ;
        RECT  521.5 2.151 523.5 173.69 ;
        RECT  511.5 2.151 513.5 173.69 ;
        RECT  501.5 2.151 503.5 173.69 ;
        RECT  491.5 2.151 493.5 173.69 ;
        RECT  481.5 2.151 483.5 173.69 ;
        RECT  471.5 2.151 473.5 173.69 ;
        RECT  461.5 2.151 463.5 173.69 ;
        RECT  451.5 2.151 453.5 173.69 ;
        RECT  441.5 2.151 443.5 173.69 ;
        RECT  431.5 2.151 433.5 173.69 ;
        RECT  421.5 2.151 423.5 173.69 ;
        RECT  411.5 2.151 413.5 173.69 ;
        RECT  401.5 2.151 403.5 173.69 ;
        RECT  391.5 2.151 393.5 173.69 ;
        RECT  381.5 2.151 383.5 173.69 ;
        RECT  371.5 2.151 373.5 173.69 ;
        RECT  361.5 2.151 363.5 173.69 ;
        RECT  351.5 2.151 353.5 173.69 ;
        RECT  341.5 2.151 343.5 347.229 ;
        RECT  331.5 2.151 333.5 347.229 ;
        RECT  321.5 2.151 323.5 347.229 ;
        RECT  311.5 2.151 313.5 347.229 ;
        RECT  301.5 2.151 303.5 347.229 ;
        RECT  291.5 2.151 293.5 347.229 ;
        RECT  281.5 2.151 283.5 347.229 ;
        RECT  271.5 2.151 273.5 347.229 ;
        RECT  261.5 2.151 263.5 347.229 ;
        RECT  251.5 2.151 253.5 347.229 ;
        RECT  241.5 2.151 243.5 347.229 ;
        RECT  231.5 2.151 233.5 347.229 ;
        RECT  221.5 2.151 223.5 347.229 ;
        RECT  211.5 2.151 213.5 347.229 ;
        RECT  201.5 2.151 203.5 347.229 ;
        RECT  191.5 2.151 193.5 347.229 ;
        RECT  181.5 2.151 183.5 347.229 ;
        RECT  171.5 2.151 173.5 347.229 ;
        RECT  161.5 2.151 163.5 347.229 ;
        RECT  151.5 2.151 153.5 347.229 ;
        RECT  141.5 2.151 143.5 347.229 ;
        RECT  131.5 2.151 133.5 347.229 ;
        RECT  121.5 2.151 123.5 347.229 ;
        RECT  111.5 2.151 113.5 347.229 ;
        RECT  101.5 2.151 103.5 347.229 ;
        RECT  91.5 2.151 93.5 347.229 ;
        RECT  81.5 2.151 83.5 347.229 ;
        RECT  71.5 2.151 73.5 347.229 ;
        RECT  61.5 2.151 63.5 347.229 ;
        RECT  51.5 2.151 53.5 347.229 ;
        RECT  41.5 2.151 43.5 347.229 ;
        RECT  31.5 2.151 33.5 347.229 ;
        RECT  21.5 2.151 23.5 347.229 ;
    END
  END VSS
END stevia_cls
END LIBRARY
