VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -37809 ) ( 800 37809 )
        + FIXED ( 47500 39960 ) N
      + PORT
        + LAYER M9 ( -800 -37809 ) ( 800 37809 )
        + FIXED ( 104500 39960 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -37809 ) ( 800 37809 )
        + LAYER M9 ( -50800 -37809 ) ( -49200 37809 )
        + FIXED ( 72500 39960 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 500 )
        + FIXED ( 40000 79500 ) N ;
END PINS
END DESIGN
