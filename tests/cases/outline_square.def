VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ingot_rtmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57240 57240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1039 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 540 56430 N DO 1039 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
