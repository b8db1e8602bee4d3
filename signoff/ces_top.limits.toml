# CES block, flat, sky130hd on the approved cell list.
kind = "block"
kit = "sky130hd"
cells = 76000                      # twice the planned 38,000

[limits]
ir_drop_pct = 3.0                  # per rail

[routing]
top_layer = "met4"                 # signals met1 to met4
top_supply_layer = "met5"          # power on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0

[timing]
max_delay_ns = 12.86               # longest bound on the APB crossing or an asynchronous input

# CLOCKS, FUNCTIONAL
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.86                  # 77.76 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.6]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# PORTS, FUNCTIONAL
[[timing.port]]
name = ["psn_in_*", "psn_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["ts_in_*", "ts_out_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["freq_*"]
modes = ["func"]
output_ns = [0.0, 7.0]
load_ff = 10

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["clk_core", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["scan_*", "rst_n", "presetn"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["psn_*", "ts_*", "freq_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_egress_accept_pct"  # beats accepted over beats offered, psn_in_valid held high
min = 100

[[goal]]
figure = "bench_acr_update_pct"     # frequency words sent over packets accepted
min = 100

# OUTLINE
[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze (CIRCUITS = 24): 3,437.58 x 2,167.84 um at 45% starting utilization
max = 7452200
