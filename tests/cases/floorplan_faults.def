VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN teignmouth_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 6720 7560 N DO 2069 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 6720 11340 FS DO 2069 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 6720 15120 N DO 2069 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 6720 18900 FS DO 2069 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_core.u_line_buffer.g_slot\[0\].g_half\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 100000 300000 ) N ;
    - u_aon.u_config.ratio\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 200000 600000 ) N ;
    - u_core.u_window._1000_ sg13g2_inv_1 + PLACED ( 300000 11340 ) FS ;
    - u_aon.u_core_clock_gate.u_cell sg13g2_slgcp_1 + PLACED ( 400000 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - pi_valid + NET pi_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 500000 999860 ) N ;
    - po_valid + NET po_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 999000 40000 ) N ;
    - VDD_AON_0 + NET VDD_AON + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -5000 ) ( 2000 5000 )
        + FIXED ( 300000 45000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD_AON ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 300000 7560 ) ( 300000 83160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 6720 7560 ) ( 999000 7560 ) ;
END SPECIALNETS
NETS 2 ;
    - pi_valid ( PIN pi_valid ) ;
    - po_valid ( PIN po_valid ) ;
END NETS
END DESIGN
