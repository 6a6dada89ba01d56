VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN darwen_bem ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2559840 2579220 ) ;
COMPONENTS 4 ;
    - u_carrier0 bem_carrier + FIXED ( 0 0 ) N ;
    - u_carrier1 bem_carrier + FIXED ( 0 1319220 ) FS ;
    - u_carrier2 bem_carrier + FIXED ( 1509840 0 ) FN ;
    - u_carrier3 bem_carrier + FIXED ( 1509840 1319220 ) S ;
END COMPONENTS
PINS 4 ;
    - clk_sample + NET clk_sample + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2559480 1281260 ) N ;
    - corr_valid + NET corr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1297800 ) N ;
    - ncr_sf_strobe + NET ncr_sf_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1100000 2578860 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200000 2578860 ) N ;
END PINS
END DESIGN
