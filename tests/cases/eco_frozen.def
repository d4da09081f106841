VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ack_proxy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 900000 ) ;
COMPONENTS 31 ;
    - cell0 sky130_fd_sc_hd__nand2_1 + PLACED ( 10000 10880 ) N ;
    - cell1 sky130_fd_sc_hd__inv_1 + PLACED ( 13680 10880 ) N ;
    - cell2 sky130_fd_sc_hd__buf_2 + PLACED ( 17360 10880 ) N ;
    - cell3 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 21040 10880 ) N ;
    - cell4 sky130_fd_sc_hd__a21oi_1 + PLACED ( 24720 10880 ) N ;
    - cell5 sky130_fd_sc_hd__nand2_1 + PLACED ( 28400 10880 ) N ;
    - cell6 sky130_fd_sc_hd__inv_1 + PLACED ( 32080 10880 ) N ;
    - cell7 sky130_fd_sc_hd__buf_2 + PLACED ( 35760 10880 ) N ;
    - cell8 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 39440 10880 ) N ;
    - cell9 sky130_fd_sc_hd__a21oi_1 + PLACED ( 43120 10880 ) N ;
    - cell10 sky130_fd_sc_hd__nand2_1 + PLACED ( 10000 13600 ) N ;
    - cell11 sky130_fd_sc_hd__inv_1 + PLACED ( 13680 13600 ) N ;
    - cell12 sky130_fd_sc_hd__buf_2 + PLACED ( 17360 13600 ) N ;
    - cell13 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 21040 13600 ) N ;
    - cell14 sky130_fd_sc_hd__a21oi_1 + PLACED ( 24720 13600 ) N ;
    - cell15 sky130_fd_sc_hd__nand2_1 + PLACED ( 28400 13600 ) N ;
    - cell16 sky130_fd_sc_hd__inv_1 + PLACED ( 32080 13600 ) N ;
    - cell17 sky130_fd_sc_hd__buf_2 + PLACED ( 35760 13600 ) N ;
    - cell18 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 39440 13600 ) N ;
    - cell19 sky130_fd_sc_hd__a21oi_1 + PLACED ( 43120 13600 ) N ;
    - cell20 sky130_fd_sc_hd__nand2_1 + PLACED ( 10000 16320 ) N ;
    - cell21 sky130_fd_sc_hd__inv_1 + PLACED ( 13680 16320 ) N ;
    - cell22 sky130_fd_sc_hd__buf_2 + PLACED ( 17360 16320 ) N ;
    - cell23 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 21040 16320 ) N ;
    - cell24 sky130_fd_sc_hd__a21oi_1 + PLACED ( 24720 16320 ) N ;
    - tap0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 2000 10880 ) N ;
    - tap1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 15800 10880 ) N ;
    - fill0 sky130_fd_sc_hd__fill_4 + PLACED ( 6000 16320 ) N ;
    - fill1 sky130_fd_sc_hd__fill_4 + PLACED ( 7840 16320 ) N ;
    - fill2 sky130_fd_sc_hd__fill_4 + PLACED ( 9680 16320 ) N ;
    - u_ram.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 200000 40000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 300150 900000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -290000 -800 ) ( 290000 800 )
        + FIXED ( 300000 880000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VPWR ) ( * VPB ) + USE POWER
      + ROUTED met4 0 + SHAPE STRIPE ( 13570 437920 ) via5_6_1740_1600_1_1_1600_1600
      NEW met5 1600 + SHAPE STRIPE ( 10000 880000 ) ( 590000 * ) ;
END SPECIALNETS
END DESIGN
