# A placed five-slot partition whose south row holds slots 0 and 1 from west to
# east, not 1 and 0, with the slot 0 macros not facing each other, whose fifth
# pair stands at the west end of the top row, and whose chip enable driver sits
# in the north-east corner; with dn_valid on the west half, a broken scan chain
# and only SLVT cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cls_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113080 145800 ) ;
COMPONENTS 19 ;
    - u_bucket_ram.u_macro_0 fakeram_256x64 + FIXED ( 1080 1104 ) FN ;
    - u_bucket_ram.u_macro_1 fakeram_256x64 + FIXED ( 39818 1104 ) FN ;
    - u_bucket_ram.u_macro_2 fakeram_256x64 + FIXED ( 56538 1104 ) FN ;
    - u_bucket_ram.u_macro_3 fakeram_256x64 + FIXED ( 95276 1104 ) N ;
    - u_bucket_ram.u_macro_4 fakeram_256x64 + FIXED ( 1080 43248 ) FN ;
    - u_bucket_ram.u_macro_5 fakeram_256x64 + FIXED ( 39818 43248 ) N ;
    - u_bucket_ram.u_macro_6 fakeram_256x64 + FIXED ( 56538 43248 ) FN ;
    - u_bucket_ram.u_macro_7 fakeram_256x64 + FIXED ( 95276 43248 ) N ;
    - u_bucket_ram.u_macro_8 fakeram_256x64 + FIXED ( 1080 85392 ) FN ;
    - u_bucket_ram.u_macro_9 fakeram_256x64 + FIXED ( 39818 85392 ) N ;
    - p1_word_reg_0_0 SDFHx1_ASAP7_75t_SL + PLACED ( 40000 140000 ) N ;
    - p1_word_reg_0_1 SDFHx1_ASAP7_75t_SL + PLACED ( 41000 140000 ) N ;
    - p1_word_reg_1_0 SDFHx1_ASAP7_75t_SL + PLACED ( 42000 140000 ) N ;
    - p1_word_reg_1_1 SDFHx1_ASAP7_75t_SL + PLACED ( 43000 140000 ) N ;
    - p1_word_reg_2_0 SDFHx1_ASAP7_75t_SL + PLACED ( 44000 140000 ) N ;
    - p1_word_reg_2_1 SDFHx1_ASAP7_75t_SL + PLACED ( 45000 140000 ) N ;
    - p1_word_reg_3_0 SDFHx1_ASAP7_75t_SL + PLACED ( 46000 140000 ) N ;
    - p1_word_reg_3_1 SDFHx1_ASAP7_75t_SL + PLACED ( 47000 140000 ) N ;
    - macro_enable_gate OR3x2_ASAP7_75t_SL + PLACED ( 108000 140000 ) N ;
END COMPONENTS
PINS 10 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1068 145758 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1308 145758 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1548 145758 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1788 145758 ) N ;
    - up_valid + NET up_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4188 145758 ) N ;
    - dn_valid + NET dn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 145758 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108364 145758 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108604 145758 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108844 145758 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109084 145758 ) N ;
END PINS
NETS 12 ;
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
    - macro_enable ( macro_enable_gate Y ) ( u_bucket_ram.u_macro_0 ce_in ) ( u_bucket_ram.u_macro_1 ce_in ) ( u_bucket_ram.u_macro_2 ce_in ) ( u_bucket_ram.u_macro_3 ce_in ) ( u_bucket_ram.u_macro_4 ce_in ) ( u_bucket_ram.u_macro_5 ce_in ) ( u_bucket_ram.u_macro_6 ce_in ) ( u_bucket_ram.u_macro_7 ce_in ) ( u_bucket_ram.u_macro_8 ce_in ) ( u_bucket_ram.u_macro_9 ce_in ) + USE SIGNAL ;
END NETS
END DESIGN
