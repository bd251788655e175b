# A router layout that the hold cell check must reject. The hold cells listed beside
# it take 0.22 um2 of its 0.95 um2 of logic cells (23%).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3510 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_alloc.grant_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_alloc.grant_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
