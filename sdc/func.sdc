set constraint_mode func
set constraint_dir [expr {[info exists ::env(CES_SDC_DIR)] ? $::env(CES_SDC_DIR) : "sdc"}]

source $constraint_dir/clocks.sdc

# The tester holds scan_en at 0 in func, and sign-off and the hand-off hold it so by setting CES_HOLD_SCAN_EN; its
# change between shift and capture is timed in shift. The flow holds it only until the scan enable tree is built
# after the clock tree, because the chains' temporary tree before then would only mislead repair, and from there on
# times it against its func budget in scan_ports.sdc.
if {[info exists ::env(CES_HOLD_SCAN_EN)] && $::env(CES_HOLD_SCAN_EN)} {
  set_case_analysis 0 [get_ports scan_en]
}

source $constraint_dir/environment.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

source $constraint_dir/core_ports.sdc
source $constraint_dir/apb_ports.sdc
source $constraint_dir/scan_ports.sdc
source $constraint_dir/reset_ports.sdc
source $constraint_dir/crossings.sdc
