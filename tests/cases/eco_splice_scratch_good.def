VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 2 ;
    - via_a + RECT M1 ( -10 -10 ) ( 10 10 ) + RECT M2 ( -12 -9 ) ( 12 9 ) ;
    - via_new + RECT M2 ( -10 -10 ) ( 10 10 ) + RECT M3 ( -9 -12 ) ( 9 12 ) ;
END VIAS
SPECIALNETS 1 ;
    - held ( u1 Y ) ( u2 A ) + ROUTED M2 18 ( 91 200 ) ( 409 200 ) ;
END SPECIALNETS
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - touched_a ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 500 300 ) ( 800 * ) via_new ;
    - bus\[2\] ( u3 Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M3 ( 900 300 ) ( * 1200 ) ;
END NETS
END DESIGN
