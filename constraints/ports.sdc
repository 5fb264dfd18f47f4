# Port budgets by interface, in ps from the mean clock arrival at the registers

# The ports face other blocks of the cluster, so each input is driven by a
# BUFx2 of the LVT library and each output sees 4 fF (a BUFx2 input and a
# short route to it).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean arrival of the tree once it is built. The flow
# sets ::clock_tree_built to 1 after clock tree synthesis and reads this file
# again, and sign-off reads it that way too.
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set apb_io [at_mean_arrival apb_clk]

# AXI read data and address ready
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rid*}]
set_input_delay {*}$core_io -max 380 $axi_inputs
set_input_delay {*}$core_io -min 0 $axi_inputs

# AXI read address and data ready
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arid* m_axi_arcache* m_axi_arprot* m_axi_rready}]
set_output_delay {*}$core_io -max 420 $axi_outputs
set_output_delay {*}$core_io -min 0 $axi_outputs

# Line stream
set_input_delay {*}$core_io -max 400 [get_ports line_ready]
set_input_delay {*}$core_io -min 0 [get_ports line_ready]

set line_outputs [get_ports {line_valid line_data* line_words* line_core* line_column* line_tag*}]
set_output_delay {*}$core_io -max 470 $line_outputs
set_output_delay {*}$core_io -min 0 $line_outputs

# Credit return
set credit_inputs [get_ports {credit_valid credit_core* credit_column*}]
set_input_delay {*}$core_io -max 400 $credit_inputs
set_input_delay {*}$core_io -min 0 $credit_inputs

# credit_ready goes back to the same ring network that takes the lines, so it
# has the line stream's output budget.
set_output_delay {*}$core_io -max 470 [get_ports credit_ready]
set_output_delay {*}$core_io -min 0 [get_ports credit_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set_input_delay {*}$apb_io -max 4500 $apb_inputs
set_input_delay {*}$apb_io -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_io -max 4500 $apb_outputs
set_output_delay {*}$apb_io -min 0 $apb_outputs

# Resets
# rst_n and presetn are asserted asynchronously and released through two-flop
# synchronizers with an asynchronous clear, so they carry no clock. Bound them
# at 2 ns: a reset lasts at least 40 ns, and in test mode, where the
# synchronizers are bypassed, 2 ns leaves a tester the rest of the 10 ns shift
# period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check against a pin that has no clock
set_false_path -hold -from [get_ports {rst_n presetn}]
