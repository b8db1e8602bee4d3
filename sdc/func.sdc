set constraint_mode func
set constraint_dir [expr {[info exists ::env(CES_SDC_DIR)] ? $::env(CES_SDC_DIR) : "sdc"}]

source $constraint_dir/clocks.sdc

# scan_en is left free here, so that its change between shift and capture is timed to every SE and SCE pin against
# its budget in scan_ports.sdc. The flow holds it at 0 until the scan enable tree is built after the clock tree,
# because the chains' temporary tree before then would only mislead repair.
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
