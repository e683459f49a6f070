VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44820 61830 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 790 BY 221 STEP 54 270 ;
