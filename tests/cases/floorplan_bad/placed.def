VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mansoura_ae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 190000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_bundle_mem.g_bank\[0\].g_slice\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 21080 145344 ) FN ;
    - u_bundle_mem.g_bank\[1\].g_slice\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 40000 140000 ) W ;
    - u_action_mem.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 47655 1104 ) N ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 38500 150000 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
    - chain_c SDFHx1_ASAP7_75t_R + PLACED ( 100000 110000 ) N ;
END COMPONENTS
PINS 3 ;
    - hdr_in_tdata[0] + NET hdr_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 48 )
        + FIXED ( 100000 190000 ) N ;
    - pay_in_data[0] + NET pay_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 48 24 )
        + FIXED ( 0 120000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 0 50000 ) E ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - chain_a_out ( chain_a QN ) ( chain_c SI ) + USE SIGNAL ;
END NETS
END DESIGN
