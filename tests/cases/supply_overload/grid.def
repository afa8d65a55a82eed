VERSION 5.8 ;
DESIGN supply_overload ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 2 ;
    - rail_via + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 5 5 50 + ROWCOL 1 4 ;
    - strap_via + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 450 530 420 + ROWCOL 3 4 ;
END VIAS
COMPONENTS 3 ;
    - u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 200000 0 ) E ;
    - u_cell sg13g2_inv_1 + PLACED ( 10000 0 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 58000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 )
      NEW Metal5 3000 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 60000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 30000 ) strap_via
      NEW Metal1 0 + SHAPE STRIPE ( 10000 3780 ) rail_via
      NEW Metal1 0 + SHAPE STRIPE ( 60000 3780 ) rail_via ;
END SPECIALNETS
END DESIGN
