# expect: missing-figure:met1
# expect: missing-figure:met2
# expect: missing-layer:met3
# expect: layer-type:met4
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  CAPACITANCE PICOFARADS 1 ;
  DATABASE MICRONS 1000 ;
END UNITS

LAYER met1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.14 ;
  CAPACITANCE CPERSQDIST 25.7784E-6 ;
  RESISTANCE RPERSQ 0.125 ;
END met1

LAYER met2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.14 ;
  EDGECAPACITANCE 37.759E-6 ;
  CAPACITANCE CPERSQDIST 16.9423E-6 ;
  CAPACITANCE CPERSQDIST 16.9423E-6 ;
  RESISTANCE RPERSQ 0.125 ;
END met2

LAYER met4
  TYPE CUT ;
  WIDTH 0.3 ;
END met4

END LIBRARY
