# A placed layout with planted faults, for the layout check. It must fail on each
# target named below: link RAM turned to R90, page RAM 2 one micron off its grid line,
# a buffer in a keep-out, a PHY pin on the south edge, a signal pin on met5, a flop
# without scan, no chains and a mux4.
# expect: utilization
# expect: macro_orientation
# expect: macro_grid
# expect: keepouts
# expect: pin_sides
# expect: routing_layers
# expect: scan_flops
# expect: chains
# expect: banned_cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ack_proxy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1491320 2235840 ) ;
COMPONENTS 14 ;
    - u_page_ram\[0\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 11960 1799160 ) FN ;
    - u_page_ram\[4\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 796260 1799160 ) N ;
    - u_page_ram\[1\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 11960 1350660 ) S ;
    - u_page_ram\[5\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 796260 1350660 ) FS ;
    - u_bitmap_ram.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 11960 921200 ) FN ;
    - u_link_ram.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1081580 921200 ) E ;
    - u_page_ram\[2\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 11960 468460 ) FN ;
    - u_page_ram\[6\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 796260 467460 ) N ;
    - u_page_ram\[3\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 11960 18960 ) S ;
    - u_page_ram\[7\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 796260 18960 ) FS ;
    - keepout_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 100050 1796440 ) N ;
    - plain_flop sky130_fd_sc_hd__dfrtp_1 + PLACED ( 740140 1100240 ) N ;
    - scan_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 740140 1102960 ) FS ;
    - banned_mux sky130_fd_sc_hd__mux4_1 + PLACED ( 760380 1100240 ) N ;
END COMPONENTS
PINS 2 ;
    - phy_rx_valid + NET phy_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 400000 150 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 745660 2235040 ) N ;
END PINS
NETS 2 ;
    - phy_rx_valid ( PIN phy_rx_valid ) ( banned_mux S0 ) ;
    - apb_psel ( PIN apb_psel ) ( scan_flop D ) ;
END NETS
END DESIGN
