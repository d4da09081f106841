# Two met3 rings of 0.3 um wire around 0.3 x 0.3 um holes. The first is one net's and is filled.
# The second is drawn by two nets that touch, and the finder must refuse it.
# expect: hole met3 at (10.150, 10.150) - (10.450, 10.450), 0.0900 um2, net ring_net
# expect: FAIL hole_nets: met3 at (20.150, 20.150) - (20.450, 20.450)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_holes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 4 ;
    - layer_net
      + ROUTED met1 ( 30000 30000 ) ( 31000 * )
      NEW met2 ( 30000 32000 ) ( * 33000 )
      NEW met4 ( 30000 35000 ) ( 31000 * ) ;
    - ring_net
      + ROUTED met3 ( 10000 10000 ) ( 10600 * )
      NEW met3 ( 10000 10600 ) ( 10600 * )
      NEW met3 ( 10000 10000 ) ( * 10600 )
      NEW met3 ( 10600 10000 ) ( * 10600 ) ;
    - west_net
      + ROUTED met3 ( 20000 20000 ) ( 20600 * )
      NEW met3 ( 20000 20000 ) ( * 20600 ) ;
    - east_net
      + ROUTED met3 ( 20000 20600 ) ( 20600 * )
      NEW met3 ( 20600 20000 ) ( * 20600 ) ;
END NETS
END DESIGN
