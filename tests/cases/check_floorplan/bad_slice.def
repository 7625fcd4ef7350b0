VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 118962 121230 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2163 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2163 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_colour0.u_macro fakeram7_64x256 + FIXED ( 1080 1080 ) N ;
    - u_colour1.u_macro fakeram7_64x256 + FIXED ( 1080 73170 ) N ;
    - u_score0.u_macro fakeregfile_64x64 + FIXED ( 36000 10530 ) FN ;
    - u_score1.u_macro fakeregfile_64x64 + FIXED ( 58320 82620 ) N ;
    - u_check.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 70000 50000 ) N ;
    - u_check.count_reg SDFHx1_ASAP7_75t_R + PLACED ( 70000 51000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 117000 2000 ) N ;
    - ft_req_in_valid + NET ft_req_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 118944 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 0 ) ( 18 36 )
        + PLACED ( 118944 3000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 118944 4000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_check.count_reg SI ) ;
    - chain_0 ( u_check.count_reg QN ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
