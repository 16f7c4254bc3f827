# Bad floorplan for scripts/check_floorplan.tcl: the check must fail on it.
# The window macro is unmirrored and off the north edge, with no keep-out,
# only one of the sixteen macros is present, an ingress pin sits on the east
# edge on M5, a pass-through pin on the northern half, and no chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackagg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5515 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 5515 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 5515 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - g_bank\[0\].u_bank.u_window_macro.u_macro fakeregfile_128x64 + FIXED ( 100008 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid[0] + NET in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + FIXED ( 299988 80000 ) N ;
    - pt_in_flit[0] + NET pt_in_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 90012 ) N ;
    - pt_out_flit[0] + NET pt_out_flit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 300000 20012 ) N ;
END PINS
NETS 3 ;
    - in_valid[0] ( PIN in_valid[0] ) + USE SIGNAL ;
    - pt_in_flit[0] ( PIN pt_in_flit[0] ) + USE SIGNAL ;
    - pt_out_flit[0] ( PIN pt_out_flit[0] ) + USE SIGNAL ;
END NETS
END DESIGN
