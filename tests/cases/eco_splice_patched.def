VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 1 ;
    - via_a + RECT M1 ( -10 -10 ) ( 10 10 ) + RECT M2 ( -12 -9 ) ( 12 9 ) ;
END VIAS
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 400 * ) VIA12
      NEW M2 ( 400 200 ) RECT ( -20 -9 0 9 ) ;
    - touched_a ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - bus\[2\] ( u3 Y ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
