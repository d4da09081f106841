# Pins with planted faults, for the pin order table. It must fail on each fault named below:
# phy_rx_data[3] placed 20 um inside the west edge, phy_tx_valid with no place, emu_st_data[1]
# on top of emu_st_data[0], and a PINS count one higher than the pins given.
# expect: off-edge
# expect: unplaced
# expect: overlap
# expect: count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ack_proxy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1583320 2374560 ) ;
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -791660 -800 ) ( 791660 800 )
        + FIXED ( 791660 2369120 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 802470 2374315 ) N ;
    - phy_rx_data[2] + NET phy_rx_data[2] + DIRECTION INPUT + USE SIGNAL
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1400140 ) N ;
    - phy_rx_data[3] + NET phy_rx_data[3] + DIRECTION INPUT + USE SIGNAL
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 20400 1397420 ) N ;
    - phy_tx_valid + NET phy_tx_valid + DIRECTION OUTPUT + USE SIGNAL
        + LAYER met3 ( -400 -150 ) ( 400 150 ) ;
    - emu_st_data[0] + NET emu_st_data[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 1582920 1473900 ) N ;
    - emu_st_data[1] + NET emu_st_data[1] + DIRECTION INPUT + USE SIGNAL
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 1582920 1474000 ) N ;
END PINS
END DESIGN
