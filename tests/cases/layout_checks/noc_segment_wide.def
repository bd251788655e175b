# A top that the channel check must reject. The gap between the router and the
# memory partition is 14 um, while every other channel is 12 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_segment ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1629 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1629 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_router0 noc_router + FIXED ( 12000 12000 ) N ;
    - u_mem noc_mem + FIXED ( 56000 12000 ) N ;
    - u_west_stage BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
