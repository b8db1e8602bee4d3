set constraint_mode func
set constraint_dir [expr {[info exists ::env(CES_SDC_DIR)] ? $::env(CES_SDC_DIR) : "sdc"}]

source $constraint_dir/clocks.sdc

# scan_en is held at 0 in functional operation, so the scan flops load D and the clock gates follow their enables.
# Its 12,800 loads span the die, and no functional path starts at it.
set_case_analysis 0 [get_ports scan_en]

source $constraint_dir/environment.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

source $constraint_dir/core_ports.sdc
source $constraint_dir/apb_ports.sdc
source $constraint_dir/scan_ports.sdc
source $constraint_dir/reset_ports.sdc
source $constraint_dir/crossings.sdc
