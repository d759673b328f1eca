VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2130 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 987360 N DO 2130 BY 1 STEP 460 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
