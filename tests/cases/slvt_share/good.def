VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 13 ;
    - u_macro fakeram_256x64 + FIXED ( 10000 0 ) N ;
    - u_partition cls_partition + FIXED ( 15000 0 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R
      + PLACED ( 2000 0 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 4000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 4000 1080 ) FS ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 5000 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6000 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6108 0 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6000 1080 ) FS ;
    - FILLER_3 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6108 1080 ) FS ;
END COMPONENTS
END DESIGN
