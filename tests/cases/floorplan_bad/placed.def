# A placed partition whose slot 0 macros do not face each other, with dn_valid on
# the west half, a broken scan chain and only SLVT cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cls_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 109080 139860 ) ;
COMPONENTS 16 ;
    - u_bucket_ram.u_macro_0 fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
    - u_bucket_ram.u_macro_1 fakeram_256x64 + FIXED ( 37820 1080 ) FN ;
    - u_bucket_ram.u_macro_2 fakeram_256x64 + FIXED ( 54540 1080 ) FN ;
    - u_bucket_ram.u_macro_3 fakeram_256x64 + FIXED ( 91280 1080 ) N ;
    - u_bucket_ram.u_macro_4 fakeram_256x64 + FIXED ( 1080 43080 ) FN ;
    - u_bucket_ram.u_macro_5 fakeram_256x64 + FIXED ( 37820 43080 ) N ;
    - u_bucket_ram.u_macro_6 fakeram_256x64 + FIXED ( 54540 43080 ) FN ;
    - u_bucket_ram.u_macro_7 fakeram_256x64 + FIXED ( 91280 43080 ) N ;
    - p1_word_reg_0_0 SDFHx1_ASAP7_75t_SL + PLACED ( 40000 120000 ) N ;
    - p1_word_reg_0_1 SDFHx1_ASAP7_75t_SL + PLACED ( 41000 120000 ) N ;
    - p1_word_reg_1_0 SDFHx1_ASAP7_75t_SL + PLACED ( 45000 120000 ) N ;
    - p1_word_reg_1_1 SDFHx1_ASAP7_75t_SL + PLACED ( 46000 120000 ) N ;
    - p1_word_reg_2_0 SDFHx1_ASAP7_75t_SL + PLACED ( 50000 120000 ) N ;
    - p1_word_reg_2_1 SDFHx1_ASAP7_75t_SL + PLACED ( 51000 120000 ) N ;
    - p1_word_reg_3_0 SDFHx1_ASAP7_75t_SL + PLACED ( 55000 120000 ) N ;
    - p1_word_reg_3_1 SDFHx1_ASAP7_75t_SL + PLACED ( 56000 120000 ) N ;
END COMPONENTS
PINS 10 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1068 139818 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1308 139818 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1548 139818 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1788 139818 ) N ;
    - up_valid + NET up_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4188 139818 ) N ;
    - dn_valid + NET dn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 139818 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104364 139818 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104604 139818 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104844 139818 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105084 139818 ) N ;
END PINS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( p1_word_reg_0_0 SI ) + USE SIGNAL ;
    - chain_0_0 ( p1_word_reg_0_0 QN ) ( p1_word_reg_0_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( p1_word_reg_0_1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( p1_word_reg_1_0 SI ) + USE SIGNAL ;
    - chain_1_0 ( p1_word_reg_1_0 QN ) ( p1_word_reg_1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( p1_word_reg_1_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( p1_word_reg_2_0 SI ) + USE SIGNAL ;
    - chain_2_0 ( p1_word_reg_2_0 QN ) ( p1_word_reg_2_1 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( p1_word_reg_3_0 SI ) + USE SIGNAL ;
    - chain_3_0 ( p1_word_reg_3_0 QN ) ( p1_word_reg_3_1 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( p1_word_reg_3_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
