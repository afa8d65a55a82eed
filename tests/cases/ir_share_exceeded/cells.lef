VERSION 5.8 ;
MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
END sg13g2_inv_1
END LIBRARY
