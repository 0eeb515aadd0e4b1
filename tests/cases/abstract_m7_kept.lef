# Abstract with the M7 reservation kept: tracks 64 to 191 of each group obstructed
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS
MACRO keyer
  FOREIGN keyer 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 20 ;
  PIN vin_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.000 0.240 10.024 ;
    END
  END vin_valid
  OBS
    LAYER M7 ;
     RECT  4.096 0 12.256 20 ;
     RECT  16.384 0 24.544 20 ;
     RECT  28.672 0 29.984 20 ;
    LAYER M6 ;
     RECT  0 0 30 20 ;
  END
END keyer
END LIBRARY
