# A placed row of two page RAMs with a spine between them, for the unit breakdown of the cut-line
# budget. Net n2 is driven by _4_, which is not in COMPONENTS, so the script must stop.
# expect: net n2: instance _4_ is not in COMPONENTS
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ack_proxy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1583320 700400 ) ;
TRACKS X 170 DO 4657 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 2060 STEP 340 LAYER met1 ;
TRACKS X 230 DO 3442 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 1522 STEP 460 LAYER met2 ;
TRACKS X 340 DO 2328 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 1030 STEP 680 LAYER met3 ;
TRACKS X 460 DO 1721 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 761 STEP 920 LAYER met4 ;
COMPONENTS 5 ;
    - u_page_ram\[0\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 11960 100640 ) FN ;
    - u_page_ram\[4\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 888260 100640 ) N ;
    - _1_ sky130_fd_sc_hd__buf_1 + PLACED ( 780120 51680 ) N ;
    - _2_ sky130_fd_sc_hd__buf_1 + PLACED ( 780120 609280 ) N ;
    - _3_ sky130_fd_sc_hd__buf_1 + PLACED ( 1200060 609280 ) N ;
END COMPONENTS
PINS 1 ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 51340 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 791660 5200 ) ( 791660 695200 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 697820 51680 ) ( 885500 51680 ) ;
END SPECIALNETS
NETS 3 ;
    - phy_rx_data[0] ( PIN phy_rx_data[0] ) ( _1_ A ) + USE SIGNAL ;
    - n1 ( _1_ X ) ( _2_ A ) + USE SIGNAL ;
    - n2 ( _4_ X ) ( _3_ A ) ( u_page_ram\[4\].u_sram din0[0] ) + USE SIGNAL ;
END NETS
END DESIGN
