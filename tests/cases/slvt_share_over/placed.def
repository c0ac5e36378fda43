VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 17 ;
    - u_macro fakeram_256x64 + FIXED ( 2000 30000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 5500 0 ) N ;
    - decap_0 DECAPx4_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - decap_1 DECAPx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_add_0 AO21x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_add_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1500 0 ) N ;
    - u_add_2 XOR2xp5_ASAP7_75t_SL
      + PLACED ( 2000 0 ) N ;
    - u_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - u_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 3500 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 4200 0 ) N ;
    - u_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 4400 0 ) N ;
END COMPONENTS
END DESIGN
