# LEF of moorea_rob as a plain rectangle: its obstructions cover the notch
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO moorea_rob
  FOREIGN moorea_rob 0 0 ;
  CLASS BLOCK ;
  SIZE 224.154 BY 219.78 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.472 106.6 113.496 106.84 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 224.154 219.78 ;
  END
END moorea_rob
END LIBRARY
