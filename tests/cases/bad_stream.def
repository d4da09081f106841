# A placed layout with planted faults, for the GDS stream. It must fail on each target named
# below: a diode cell whose layout the kit lacks, a cell that no LEF defines, a via that neither
# the DEF nor a LEF defines, and a via on layers that the layer map lacks.
# expect: lef_macros
# expect: vias
# expect: cell_layouts
# expect: via_count
# expect: layers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ack_proxy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40020 21760 ) ;
VIAS 2 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via9_10_800_800 + VIARULE M9M10_PR + CUTSIZE 200 200  + LAYERS met9 via9 met10  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  ;
END VIAS
COMPONENTS 4 ;
    - u_good sky130_fd_sc_hd__inv_1 + PLACED ( 2760 2720 ) N ;
    - u_diode sky130_ef_sc_hd__fakediode_2 + PLACED ( 6900 2720 ) N ;
    - u_unknown sky130_fd_sc_hd__inv_7 + PLACED ( 11040 2720 ) N ;
    - u_tap sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 16100 2720 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 5440 ) ( 40020 5440 )
      NEW met2 0 + SHAPE STRIPE ( 20010 5440 ) via2_3_1600_480_1_5_320_320
      NEW met2 0 + SHAPE STRIPE ( 30130 5440 ) M1M2_PR
      NEW met2 0 + SHAPE STRIPE ( 25070 5440 ) M1M2_PR_X
      NEW met9 0 + SHAPE STRIPE ( 35190 5440 ) via9_10_800_800 ;
END SPECIALNETS
END DESIGN
