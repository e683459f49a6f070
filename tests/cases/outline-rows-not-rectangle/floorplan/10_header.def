VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44820 61830 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 790 BY 220 STEP 54 270 ;
ROW ROW_220 asap7sc7p5t 1080 60480 N DO 700 BY 1 STEP 54 0 ;
