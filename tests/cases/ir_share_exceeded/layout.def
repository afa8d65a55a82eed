VERSION 5.8 ;
DESIGN ir_share_exceeded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
ROW ROW_0 CoreSite 0 7560 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 11340 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 15120 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_strip sg13g2_inv_1 + PLACED ( 20000 7560 ) N ;
    - u_near sg13g2_inv_1 + PLACED ( 60000 30240 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 150000 49140 ) N ;
END COMPONENTS
REGIONS 2 ;
    - aon ( 0 0 ) ( 200000 15120 ) ;
    - hdr ( 0 15120 ) ( 200000 60000 ) ;
END REGIONS
PINS 3 ;
    - VSS_0 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
      + FIXED ( 50000 40000 ) N ;
    - VDD_HDR_0 + NET VDD_HDR + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
      + FIXED ( 100000 40000 ) N ;
    - VDD_AON_0 + NET VDD_AON + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
      + FIXED ( 100000 8000 ) N ;
END PINS
END DESIGN
