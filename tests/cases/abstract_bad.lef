VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO abstract_bad
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk_sample
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.9 49.9 100 50.1 ;
    END
  END clk_sample
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  OBS
    LAYER Metal3 ;
     RECT  0 0 100 100 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 100 ;
  END
END abstract_bad
END LIBRARY
