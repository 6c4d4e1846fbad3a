VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52434 64800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 931 BY 1 STEP 54 0 ;
PINS 3 ;
    - ch_req_valid + NET ch_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
      + PLACED ( 20012 64700 ) N ;
    - core_req_valid + NET core_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
      + PLACED ( 100 30012 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
      + PLACED ( 26109 64700 ) N ;
END PINS
NETS 3 ;
    - ch_req_valid ( PIN ch_req_valid ) + USE SIGNAL ;
    - core_req_valid ( PIN core_req_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
