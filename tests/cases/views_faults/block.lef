VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN pix_clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END pix_clk
  PIN pm_clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END pm_clk
  PIN a_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END a_in[0]
  PIN b_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END b_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END block
END LIBRARY
