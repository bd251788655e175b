# The ECO moved one of the eleven logic and tap cells of the start (9.09%, over 2%). Its fill and
# decap cells moved too and are not counted, and its one macro stands where it was.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_logic_0 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_logic_1 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - u_logic_2 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_logic_3 BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - u_logic_4 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_logic_5 BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - u_logic_6 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_logic_7 BUFx2_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - u_logic_8 BUFx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - u_logic_9 BUFx2_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - fill_1 DECAPx2_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - u_buffer.u_macro fakeregfile_64x64 + FIXED ( 10000 5000 ) N ;
    - eco_hold_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
END DESIGN
