# A router layout that the utilization check must reject. Its 10.8 x 1.35 um core
# holds 0.93 um2 of cells and taps (6.4%), since fill and decap cells do not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3510 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_alloc.grant_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_alloc.grant_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - u_buffer_1 BUFx4_ASAP7_75t_R + PLACED ( 5400 1890 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - fill_1 DECAPx10_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
END COMPONENTS
END DESIGN
