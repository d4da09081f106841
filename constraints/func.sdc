# CLOCKS
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_emu -period 20.0 [get_ports clk_emu]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]

# Setup uncertainty is 3% of each period
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_emu]
set_clock_uncertainty -setup 1.2 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds scan shift off and uses the reset synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
