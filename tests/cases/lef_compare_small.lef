VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 49.86 79.5 50.14 80 ;
    END
  END clk
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 10.2 0.5 10.48 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 10 0 12 80 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  1 1 99 79 ;
    LAYER Metal2 ;
     RECT  1 1 60 79 ;
     RECT  70 1 99 79 ;
    LAYER TopMetal1 ;
     RECT  20 0 22 80 ;
  END
END small_block

END LIBRARY
