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
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# scan_en is timed against clk_core, which clocks seven chains and every clock gate. Its paths into the pclk chain
# are bounded like a crossing to one clk_core period, without a hold check, because scan_en changes only while the
# tester holds the clocks between shift and capture. Those paths exist only once the flow has swapped in scan flops.
if {[llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]]} {
    set_max_delay 12.86 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]
}
