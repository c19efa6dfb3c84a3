VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154440 104760 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 2160 102330 FS DO 2778 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 40000 ) N ;
    - lane_slice\[0\].lane_unit.banks.g_bank\[0\].window_macro.macro fakeregfile_128x64 + FIXED ( 2160 2160 ) N ;
    - lane_slice\[0\].lane_unit.calendar.slots.macro fakeregfile_128x64 + FIXED ( 20000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - ack0_valid + NET ack0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 154440 40000 ) N ;
    - rel_valid + NET rel_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 154440 60000 ) N ;
END PINS
END DESIGN
