# A router floorplan that check_floorplan.py must reject: the macro faces the
# core edge, a link pin sits on the east edge, a cell lies in the macro's
# keep-out, the chain ends on a synchronizer first stage, the supply pin is on
# M5 and the utilization is far too low.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 32000 ) ;
COMPONENTS 4 ;
    - u_input_outer.u_buffer_0.u_macro fakeregfile_64x64 + FIXED ( 1080 1620 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 9500 5000 ) N ;
    - u_reset_sync.u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 5000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -10000 ) ( 60 10000 )
        + FIXED ( 20000 15000 ) N ;
    - outer_rx_valid + NET outer_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 39958 30000 ) N ;
    - noc_clk + NET noc_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23000 42 ) N ;
END PINS
NETS 6 ;
    - noc_clk ( PIN noc_clk ) ( flop_0 CLK ) ( u_reset_sync.u_sync.stage1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( u_reset_sync.u_sync.stage1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - outer_rx_valid ( PIN outer_rx_valid ) ( flop_0 D ) + USE SIGNAL ;
    - chain_0_1 ( flop_0 QN ) ( u_reset_sync.u_sync.stage1 SI ) ( u_reset_sync.u_sync.stage1 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_reset_sync.u_sync.stage1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
