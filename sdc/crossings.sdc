# PCLK TO CLK_CORE
# The request and the address, write flag and write data that it carries are held from before the request rises
# until the acknowledge returns. Their paths into clk_core are bounded to one clk_core period, so the held values
# arrive before the request has passed both stages of its ces_sync, and they have no hold check.
set apb_held [get_cells {u_apb*apb_request* u_apb*address_word* u_apb*apb_write* u_apb*apb_wdata*}]
set_max_delay 12.86 -ignore_clock_latency -from $apb_held -to [get_clocks clk_core]
set_false_path -hold -from $apb_held -to [get_clocks clk_core]

# CLK_CORE TO PCLK
# The acknowledge, the read data and error flag that it carries, and the core-ready level are bounded into pclk to
# one clk_core period, well inside the two pclk stages of their ces_sync, and have no hold check.
set core_held [get_cells {u_regs*core_ack* u_regs*core_rdata* u_regs*core_error* u_regs*core_ready*}]
set_max_delay 12.86 -ignore_clock_latency -from $core_held -to [get_clocks pclk]
set_false_path -hold -from $core_held -to [get_clocks pclk]
