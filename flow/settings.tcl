# DESIGN
set design ack_proxy
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set macro_lefs $::env(MACRO_LEFS)
set slow_lib $::env(SLOW_LIB)
set fast_lib $::env(FAST_LIB)
set macro_libs $::env(MACRO_LIBS)
set dont_use $::env(DONT_USE)
set rc_settings $::env(PLATFORM_DIR)/setRC.tcl
set tracks $::env(PLATFORM_DIR)/make_tracks.tcl
set sdc_files {constraints/func.sdc}
set site unithd
set row_height 2.72
set site_width 0.46

# FLOORPLAN
# Utilization is the synthesized cell area with scan flops over the core less the macros.
set utilization 0.42
# The die is kept at the released outline so that the chip's floorplan and pin places hold.
# The cells fill it to a little over the utilization. An empty outline sizes the die from the
# utilization.
set die_outline {1571.36 2358.24}       ;# width and height, um
set outline_utilization 0.434           ;# the netlist's cells with scan flops in that outline
set aspect 1.5                          ;# height over width, long side north to south
set strip 11.96                         ;# west and east strips for the outward control pins
set core_margin 2.72                    ;# die beyond the core north and south: rails inside the die, north pins clear of them
set band_share 0.08                     ;# of the free height, each of the north and south bands
set channel_shares {0.11 0.31 0.31 0.11} ;# of the free height, channels 1 to 4; the middle two carry the PHY
set macro_grid 6.9                      ;# macro top edges sit 0.8 um above this grid
set macro_grid_offset 0.8
set pin_edge_keepout 5.44               ;# rows kept clear above and below each macro
set pin_side_keepout 2.76               ;# and beside it, where its control pins face the spine

# MACROS
set macro_script flow/macros.tcl
set pin_script flow/pins.tcl
set macro_orients {R0 MX MY R180}     ;# met4 supply pins upright, across the met5 straps
# Rows north to south; the west column is mirrored about the spine. Row pairs 1-2 and 4-5 are
# mirrored about their channel so that both rows' port-0 pins face it.
set macro_rows {
  1 {u_page_ram[0]} MY   {u_page_ram[4]} R0
  2 {u_page_ram[1]} R180 {u_page_ram[5]} MX
  3 u_bitmap_ram    MY   u_link_ram      R0
  4 {u_page_ram[2]} MY   {u_page_ram[6]} R0
  5 {u_page_ram[3]} R180 {u_page_ram[7]} MX
}

# PINS
# West edge at the mouths of the middle channels, east edge likewise, north edge above the spine.
# Groups are listed north to south on the side edges and west to east on the north edge.
set pin_layer_side met3
set pin_layer_north met2
set west_pins {
  2 {phy_rx_valid phy_rx_start phy_rx_end phy_rx_vector[*] phy_rx_data[*]}
  3 {phy_tx_ready phy_tx_valid phy_tx_last phy_tx_data[*] phy_tx_vector[*]}
}
set east_pins {
  2 {emu_st_valid emu_st_ready emu_st_data[*]}
  3 {emu_rel_valid emu_rel_ready emu_rel_first emu_rel_last emu_rel_data[*]}
}
set north_pins {
  scan_in[*] scan_en test_mode
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
  rst_apb_n clk_apb rst_core_n clk_core clk_emu rst_emu_n
  apb_pready apb_pslverr apb_prdata[*]
  scan_out[*]
}
set pin_margin 0.5                      ;# clear of the macro edges at each channel mouth

# POWER GRID
set power_script flow/power.tcl
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6
set macro_grid_halo 2.0

# TAPS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set row_min_width 14.0                  ;# rows under this get no tap, so they are dropped

# SCAN
set scan_clocks {clk_core {0 1 2 3 4 5} clk_emu {6} clk_apb {7}}
set scan_strip 40.0                     ;# height of the serpentine strips that order a chain
set scan_out_gate sky130_fd_sc_hd__and2_1
# Synchronizer stages. No chain may end on one, because a stage but the last may feed only the
# next stage, and scan_out would be a second load.
set sync_stages [list {*.stage\[[0-9]\]*}]

# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size 20
set clock_cluster_diameter 60
set clock_max_skew 0.15
# The trunked clocks' own trees: trunk, levels and balancing
set trunk_clocks {clk_core}
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step 1300.0                  ;# um of trunk wire that one buffer drives at most
set trunk_clearance 10.0                ;# um kept from the macros
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4

# Levels below the trunk, from the registers up: cell, loads at most, span at most (um)
set leaf_level {sky130_fd_sc_hd__clkbuf_8 16 100.0}
set group_level {sky130_fd_sc_hd__clkbuf_16 8 500.0}
set tap_level {sky130_fd_sc_hd__clkbuf_16 8 250.0}
set gate_buffer sky130_fd_sc_hd__clkbuf_16
set pad_buffer sky130_fd_sc_hd__clkbuf_4
set branch_fanout 6                     ;# loads of each level above the taps, whose span doubles
set wide_rule clock_wide
set wide_span 1000.0                    ;# um of branch span from which a branch net takes the wide rule
set skew_limit 0.25                     ;# ns at ss that a subtree may run ahead of the latest register
set pad_delay 0.30                      ;# ns of one pad buffer at ss, driving a single clock input
set balance_rounds 4
set balance_retarget 0                  ;# 1: each round pads to the latest register as it then stands
set clock_leaf_slew 0.185               ;# ns at ss on the placement's estimate, for 130 ps at tt once routed at the raised capacitance
# Port registers clocked early. The port budgets count from the mean arrival, and hold times the
# reference early and the register late with no common path between them, so a register at the
# mean loses about a tenth of the insertion delay to the derates. Only registers fed by ports
# alone and driving no output port are moved, so that no output's hold pays for it.
set early_registers {u_rx_parser.input_*}
set early_offset 0.35                   ;# ns at ss before the latest register, for balancing
set early_level 2                       ;# levels above the taps where they join the tree

# HOLD ROOM
# Free sites kept on the input side of registers that the ECO buffers for hold: pattern, sites
set hold_room {}
set chain_head_room 0                   ;# sites for the first register of each scan chain

# REPAIR
set setup_margin 0.2                    ;# for extraction against the estimates
set hold_margin 0.05

# ROUTING
set signal_layers met1-met4
set clock_layers met2-met4
set route_adjustments {met1 0.15 met2 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30                   ;# percent below the antenna ratios
set route_time_limit 3600
set route_rounds 4
set route_round_limit 900

# FINAL
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# PLACEMENT
set place_density 0.60
set outer_gaps {0 1 4 5}                ;# south band, channel 4, channel 1, north band
set middle_gaps {2 3}                   ;# channels 3 and 2
set corner_keepout 0                    ;# um of each middle channel kept free beside the macros' inner corners
# Units placed in one part of the core: name, units, the macro row that bounds the part, and the
# core edge it runs to. The units' registers and every cell that feeds only them go there.
set placement_regions {}
set region_density_limit 0.80         ;# cell area over row area in a region before global placement
set split_fanout 64                     ;# nets with this many loads get a buffer at each spine region's cut
set split_least 16                      ;# loads in the region that earn it
set split_buffer sky130_fd_sc_hd__buf_8
set split_inset 10.0                    ;# um inside the region from its cut
set split_units {}                      ;# units whose shared nets get a buffer each
set split_unit_least 8                  ;# loads in a unit that earn it
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4
set max_fanout 24

# TRIALS
# A trial file sets other values for one run of the flow, in its own output folder.
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}
