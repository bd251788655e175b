# A router layout that the SLVT check must reject. Three of its five logic cells
# are SLVT (60%), and the tap and the fill cell are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3510 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_alloc.grant_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 7020 1080 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
END DESIGN
