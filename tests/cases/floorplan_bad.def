VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ingot_rtmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 255000 170000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 4700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 4700 BY 1 STEP 54 0 ;
ROW ROW_619 asap7sc7p5t 540 167670 FS DO 4700 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_deinterleaver.u_ram0.u_macro fakeram_256x128 + FIXED ( 80000 85000 ) W ;
    - u_decoder.u_rf0.u_macro fakeregfile_64x64 + FIXED ( 60000 576 ) N ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - pipe_rx_data[0] + NET pipe_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 255000 60000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 255000 70000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + PLACED ( 100000 100000 ) N ;
END PINS
END DESIGN
