# CLOCKS
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_emu -period 50.0 [get_ports clk_emu]
create_clock -name clk_apb -period 50.0 [get_ports clk_apb]

# Setup uncertainty is 3% of the shift period
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode selects the scan data of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so each reset pin drives its domain directly
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset inactive while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_emu_n rst_apb_n}]

source constraints/interfaces.sdc
