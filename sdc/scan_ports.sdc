# BUDGETS
# Scan pins get half the period in func and 40% in shift, against the clock of their chain.
set test_share [expr {$constraint_mode eq "shift" ? 0.4 : 0.5}]
set core_scan_budget [expr {$test_share * $core_period}]
set apb_scan_budget [expr {$test_share * $apb_period}]

# CHAINS
# Chains 0 to 6 are on clk_core and chain 7 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# SCAN ENABLE
# scan_en reaches the flops and clock gates of every chain, so it has the budget of each chain's clock. It changes
# only between shift and capture, at the time that the tester sets for each clock, so a path from one clock's budget
# to the other clock's chain is no timing path of its own. In shift both clocks run at the tester's 50 ns, and such a
# path keeps its setup check as a bound but has no hold check: the pclk budget counts from pclk's mean arrival, about
# 3.5 ns ahead of clk_core's at ss, which would read as a hold miss at every clk_core chain. In func the two clocks
# have no common period, so such a path is false there. Sign-off holds scan_en at 0 in func, which leaves those
# paths out.
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$apb_clock -min 0.0 [get_ports scan_en] -add_delay
set scan_en_held [expr {[info exists ::env(CES_HOLD_SCAN_EN)] && $::env(CES_HOLD_SCAN_EN)}]
if {$constraint_mode eq "shift"} {
  set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
} elseif {!$scan_en_held} {
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
}
