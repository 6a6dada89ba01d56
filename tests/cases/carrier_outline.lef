VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO bem_carrier
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1050.000 BY 1260.000 ;
  PIN sum_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1049.000 1255.700 1050.000 1255.900 ;
    END
  END sum_i[0]
  PIN clk_sample
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 1049.000 1254.860 1050.000 1255.060 ;
    END
  END clk_sample
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 13.600 0.000 15.800 1260.000 ;
    END
  END VDD
END bem_carrier
END LIBRARY
