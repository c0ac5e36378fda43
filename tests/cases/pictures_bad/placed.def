VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mansoura_ae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 285120 190080 ) ;
COMPONENTS 6 ;
    - _000101_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 120150 ) N ;
    - _000102_ SDFHx1_ASAP7_75t_R + PLACED ( 41418 120150 ) N ;
    - _000103_ SDFHx1_ASAP7_75t_R + PLACED ( 42822 120420 ) FS ;
    - _051479_ AO32x1_ASAP7_75t_R + PLACED ( 40986 120420 ) FS ;
    - _051480_ INVx1_ASAP7_75t_R + PLACED ( 41526 120420 ) FS ;
    - input12 BUFx2_ASAP7_75t_R + PLACED ( 1134 120150 ) N ;
END COMPONENTS
PINS 1 ;
    - hdr_in_tdata[0] + NET hdr_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 0 120208 ) N ;
END PINS
NETS 5 ;
    - hdr_in_tdata[0] ( PIN hdr_in_tdata[0] ) ( input12 A ) + USE SIGNAL ;
    - net12 ( input12 Y ) ( _051479_ A1 ) + USE SIGNAL ;
    - _000001_ ( _000101_ QN ) ( _051479_ A2 ) ( _000102_ SI ) + USE SIGNAL ;
    - _000002_ ( _051479_ Y ) ( _051480_ A ) + USE SIGNAL ;
    - _000003_ ( _051480_ Y ) ( _000103_ D ) + USE SIGNAL ;
END NETS
END DESIGN
