VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

# An abstract of crowded_block that leaves the M6 straps open, keeps clk on
# M4 at the west edge and blocks M8, which the reduced stack does not have.
MACRO crowded_block
  FOREIGN crowded_block 0 0 ;
  CLASS BLOCK ;
  SIZE 60.048 BY 60.048 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 27 0.1 27.024 ;
    END
  END clk
  OBS
    LAYER M7 ;
     RECT  0 0 60.048 60.048 ;
    LAYER M8 ;
     RECT  0 0 60.048 60.048 ;
  END
END crowded_block

END LIBRARY
