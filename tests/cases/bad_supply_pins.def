VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_supply_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -50000 -800 ) ( 40000 800 )
        + FIXED ( 50000 20000 ) N
      + PORT
        + LAYER met4 ( -800 -50000 ) ( 800 50000 )
        + FIXED ( 20000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -50000 -800 ) ( 50000 800 )
        + FIXED ( 50000 40000 ) N ;
END PINS
END DESIGN
