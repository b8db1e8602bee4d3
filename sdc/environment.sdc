# DRIVERS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core pclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

# LOADS
set_load 0.010 [get_ports {psn_out_data* psn_out_keep* psn_out_last psn_out_valid psn_in_ready freq_* ts_out_data*}]
set_load 0.020 [get_ports {prdata* pready pslverr scan_out*}]

# TRANSITION
# The standard cells' own 1.5 ns. The SRAM inputs are held to 0.5 ns by the run-time copy of their view, which the
# flow and sign-off both read, since OpenSTA takes no limit on an instance pin from the SDC.
set_max_transition 1.5 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, which stands in at every corner, so their arcs get 10% each way.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
