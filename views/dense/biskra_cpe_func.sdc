# Interface constraints of biskra_cpe in func mode, written by scripts/interface_sdc.py (make views)
# from the sign-off configuration and its locked limits, the SDC's clocks and case analysis, and the
# slow timing model for the clock of each port. Times are in ps and loads in fF.
# Port delays count from the mean clock arrival at the block's registers, which the header of
# each timing model gives for its corner. Derates and the block's own exceptions are left out.

# Clocks
create_clock -name core_clk -period 869 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 28 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# inputs on apb_clk, 400 ps
set_input_delay -clock apb_clk -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay -clock apb_clk -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]

# inputs on apb_clk, 4500 ps
set_input_delay -clock apb_clk -max 4500 [get_ports {apb_paddr[*] apb_penable apb_psel apb_pstrb[*] apb_pwdata[*] apb_pwrite}]
set_input_delay -clock apb_clk -min 0 [get_ports {apb_paddr[*] apb_penable apb_psel apb_pstrb[*] apb_pwdata[*] apb_pwrite}]

# outputs on apb_clk, 470 ps
set_output_delay -clock apb_clk -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay -clock apb_clk -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# outputs on apb_clk, 4500 ps
set_output_delay -clock apb_clk -max 4500 [get_ports {apb_irq apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay -clock apb_clk -min 0 [get_ports {apb_irq apb_prdata[*] apb_pready apb_pslverr}]

# inputs on core_clk, 380 ps
set_input_delay -clock core_clk -max 380 [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rid[*] m_axi_rlast m_axi_rresp[*] m_axi_rvalid}]
set_input_delay -clock core_clk -min 0 [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rid[*] m_axi_rlast m_axi_rresp[*] m_axi_rvalid}]

# inputs on core_clk, 400 ps
set_input_delay -clock core_clk -max 400 [get_ports {credit_column[*] credit_core[*] credit_valid line_ready scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] scan_in[41] scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[47] scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55]}]
set_input_delay -clock core_clk -min 0 [get_ports {credit_column[*] credit_core[*] credit_valid line_ready scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] scan_in[41] scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[47] scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55]}]

# outputs on core_clk, 420 ps
set_output_delay -clock core_clk -max 420 [get_ports {m_axi_araddr[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arprot[*] m_axi_arsize[*] m_axi_arvalid m_axi_rready}]
set_output_delay -clock core_clk -min 0 [get_ports {m_axi_araddr[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arprot[*] m_axi_arsize[*] m_axi_arvalid m_axi_rready}]

# outputs on core_clk, 470 ps
set_output_delay -clock core_clk -max 470 [get_ports {credit_ready line_column[*] line_core[*] line_data[*] line_tag[*] line_valid line_words[*] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40] scan_out[41] scan_out[42] scan_out[43] scan_out[44] scan_out[45] scan_out[46] scan_out[47] scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55]}]
set_output_delay -clock core_clk -min 0 [get_ports {credit_ready line_column[*] line_core[*] line_data[*] line_tag[*] line_valid line_words[*] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40] scan_out[41] scan_out[42] scan_out[43] scan_out[44] scan_out[45] scan_out[46] scan_out[47] scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55]}]

# Without a budget (asynchronous resets, or held by case analysis): presetn rst_n scan_en test_mode
