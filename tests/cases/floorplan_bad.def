VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN carvel_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2616000 2615760 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 5442 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 2600640 FS DO 5442 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - sram_turned RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 13920 15120 ) E ;
    - sram_overlapping RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 13920 100000 ) N ;
    - cell_in_keepout sg13g2_inv_1 + PLACED ( 1300000 2500000 ) N ;
    - cell_outside sg13g2_inv_1 + PLACED ( 1000000 1000000 ) N ;
END COMPONENTS
PINS 2 ;
    - port00_in_valid + NET port00_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 759120 360 ) N ;
    - port00_out_valid + NET port00_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -360 ) ( 100 360 )
        + FIXED ( 759120 2615400 ) N ;
END PINS
END DESIGN
