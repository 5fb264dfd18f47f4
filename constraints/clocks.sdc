# Clocks of both domains, periods set by the mode file

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have typical timing only, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
