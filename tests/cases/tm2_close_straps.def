VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 140000 ) ;

# Only the first pair breaks the rule: two 10 um straps 3 um apart over
# 300 um. The others are 4 um straps 3 um apart, 10 um straps 3 um apart
# over 40 um, and a 10 um strap 6 um from a 4 um one.
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + RECT TopMetal2 ( 20000 15000 ) ( 320000 25000 )
      + RECT TopMetal2 ( 20000 50000 ) ( 320000 54000 )
      + RECT TopMetal2 ( 20000 75000 ) ( 60000 85000 )
      + RECT TopMetal2 ( 100000 110000 ) ( 380000 120000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + RECT TopMetal2 ( 20000 28000 ) ( 320000 38000 )
      + RECT TopMetal2 ( 20000 57000 ) ( 320000 61000 )
      + RECT TopMetal2 ( 20000 88000 ) ( 60000 98000 )
      + RECT TopMetal2 ( 100000 126000 ) ( 380000 130000 ) ;
END SPECIALNETS

END DESIGN
