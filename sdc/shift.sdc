set constraint_mode shift
set constraint_dir [expr {[info exists ::env(CES_SDC_DIR)] ? $::env(CES_SDC_DIR) : "sdc"}]

source $constraint_dir/clocks.sdc

# scan_en is left free in shift, so that its change between shift and capture at the tester's rate is timed to every
# SE and SCE pin against its budget in scan_ports.sdc. Both inputs of every scan mux are then timed at 20 MHz.

# The tester holds both resets released while it shifts. Their 40% budget of 20 ns would otherwise exceed the
# 12.86 ns bound that they keep as asynchronous inputs in func.
set_case_analysis 1 [get_ports {rst_n presetn}]

source $constraint_dir/environment.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

source $constraint_dir/core_ports.sdc
source $constraint_dir/apb_ports.sdc
source $constraint_dir/scan_ports.sdc
source $constraint_dir/reset_ports.sdc
source $constraint_dir/crossings.sdc
