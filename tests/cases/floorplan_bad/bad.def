VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42120 27540 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - g_leaf\[0\].u_ready_map.u_leaf_ram.u_macro fakeregfile_128x64 + FIXED ( 2000 1080 ) E ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 36000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 36540 1080 ) N ;
    - lone SDFHx1_ASAP7_75t_L + PLACED ( 37080 1080 ) N ;
    - crowd SDFHx1_ASAP7_75t_L + PLACED ( 10500 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 42108 13770 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 5000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6000 12 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7000 12 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8000 12 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( lone CLK ) ( crowd CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - link ( first QN ) ( second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( lone SI ) ( crowd SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( lone QN ) + USE SIGNAL ;
END NETS
END DESIGN
