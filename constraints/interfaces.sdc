# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk_core clk_emu clk_apb}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

# SLEW LIMIT
# The SRAM views ask 0.04 ns at the address and mask pins, which no kit cell can drive. Those pins
# are held to this design limit instead, the kit cells' own; the layout repairs them to the
# 0.5 ns that the SRAM views set on their other inputs.
set_max_transition 1.5 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# PHY RX AND TX, CLK_CORE
set core_clock [at_mean_arrival clk_core]
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$core_clock -max 5.0 $phy_inputs
set_input_delay {*}$core_clock -min 0.0 $phy_inputs
set_output_delay {*}$core_clock -max 5.0 $phy_outputs
set_output_delay {*}$core_clock -min 0.0 $phy_outputs

# EMULATOR LINKS, CLK_EMU
set emu_clock [at_mean_arrival clk_emu]
set emu_inputs [get_ports -filter "direction == input" emu_*]
set emu_outputs [get_ports -filter "direction == output" emu_*]
set_input_delay {*}$emu_clock -max 10.0 $emu_inputs
set_input_delay {*}$emu_clock -min 0.0 $emu_inputs
set_output_delay {*}$emu_clock -max 10.0 $emu_outputs
set_output_delay {*}$emu_clock -min 0.0 $emu_outputs

# APB, CLK_APB
set apb_clock [at_mean_arrival clk_apb]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 18.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 18.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 5 shift on clk_core, chain 6 on clk_emu and chain 7 on clk_apb
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 5.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$emu_clock -max 5.0 [get_ports {scan_in[6]}]
set_input_delay {*}$emu_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$emu_clock -max 5.0 [get_ports {scan_out[6]}]
set_output_delay {*}$emu_clock -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$apb_clock -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# The reset pins are asynchronous. Each must reach its synchronizers within one core period,
# and their removal is left to the synchronizers, so hold is not timed from them. rst_core_n
# also clears a synchronizer on clk_emu that stops the state link's write side, so emu_st_ready
# falls between clk_emu edges when rst_core_n falls. Its release leaves that synchronizer on a
# clk_emu edge and is timed as a clk_emu path.
set reset_pins [get_ports {rst_core_n rst_emu_n rst_apb_n}]
set_max_delay 12.5 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# CROSSINGS
# Every crossing is bounded by one core period, the shortest of the three clocks, measured from
# launch to capture without the clock trees. That keeps the bits of a Gray pointer within one
# write of each other and lands held data well before the synchronized flag that qualifies it.
# Hold is not timed across the asynchronous clocks.

# Release FIFO, clk_core to clk_emu: Gray write pointer into its synchronizers
set from [get_cells {u_emu_link.u_release_fifo.write_gray*}]
set to [get_cells {u_emu_link.u_release_fifo.g_write_pointer_sync*.u_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Release FIFO, clk_emu to clk_core: Gray read pointer into its synchronizers
set from [get_cells {u_emu_link.u_release_fifo.read_gray*}]
set to [get_cells {u_emu_link.u_release_fifo.g_read_pointer_sync*.u_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Release FIFO words, written on clk_core and read into the head register on clk_emu once the
# synchronized write pointer shows them
set from [get_cells {u_emu_link.u_release_fifo.g_entry*.entry_data*}]
set to [get_cells {u_emu_link.u_release_fifo.read_data*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# State FIFO, clk_emu to clk_core: Gray write pointer into its synchronizers
set from [get_cells {u_emu_link.u_state_fifo.write_gray*}]
set to [get_cells {u_emu_link.u_state_fifo.g_write_pointer_sync*.u_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# State FIFO, clk_core to clk_emu: Gray read pointer into its synchronizers
set from [get_cells {u_emu_link.u_state_fifo.read_gray*}]
set to [get_cells {u_emu_link.u_state_fifo.g_read_pointer_sync*.u_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# State FIFO words, written on clk_emu and read into the head register on clk_core once the
# synchronized write pointer shows them
set from [get_cells {u_emu_link.u_state_fifo.g_entry*.entry_data*}]
set to [get_cells {u_emu_link.u_state_fifo.read_data*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Emulator reset indication, the emulator domain's released reset into the core side's synchronizer
set from [get_cells {u_emu_reset.stage?1?*}]
set to [get_cells {u_emu_link.u_emu_reset_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Link request, a level from clk_core into the emulator side's synchronizer
set from [get_cells {u_emu_link.core_request*}]
set to [get_cells {u_emu_link.u_core_request_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Link acknowledge, a level from clk_emu into the core side's synchronizer
set from [get_cells {u_emu_link.emu_acknowledge*}]
set to [get_cells {u_emu_link.u_emu_acknowledge_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# APB request, a level from clk_apb into the core side's synchronizer
set from [get_cells {u_apb_regs.apb_request*}]
set to [get_cells {u_apb_regs.u_request_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# APB address, direction and data, held on clk_apb and captured on clk_core once the
# synchronized request shows them stable
set from [get_cells {u_apb_regs.held_word* u_apb_regs.held_write* u_apb_regs.held_data*}]
set to [get_cells {u_apb_regs.capture_word* u_apb_regs.capture_write* u_apb_regs.capture_data*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# Core reset indication, the core domain's released reset into the APB side's synchronizer
set from [get_cells {u_core_reset.stage?1?*}]
set to [get_cells {u_apb_regs.u_core_reset_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# APB acknowledge and core ready, levels from clk_core into the slave's synchronizers
set from [get_cells {u_apb_regs.core_acknowledge* u_apb_regs.core_ready*}]
set to [get_cells {u_apb_regs.u_acknowledge_sync.stage?0?* u_apb_regs.u_core_ready_sync.stage?0?*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to

# APB response, held on clk_core and taken on clk_apb once the synchronized acknowledge shows it
set from [get_cells {u_apb_regs.response_data* u_apb_regs.response_error*}]
set to [get_cells {u_apb_regs.apb_prdata* u_apb_regs.apb_pslverr*}]
set_max_delay 12.5 -ignore_clock_latency -from $from -to $to
set_false_path -hold -from $from -to $to
