VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1770 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97570 FS DO 1770 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - u_left fakeram_256x64 + PLACED ( 10000 40000 ) N ;
    - u_right fakeram_256x64 + FIXED ( 36000 40000 ) S ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 99988 50000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 99988 60000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 12 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_left clk ) ( u_right clk ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_inv A ) + USE SIGNAL ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ( u_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
