# BUDGETS
# Reset pins get half the period in func and 40% in shift, against the clock of their domain.
set reset_share [expr {$constraint_mode eq "shift" ? 0.4 : 0.5}]
set_input_delay {*}$core_clock -max [expr {$reset_share * $core_period}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max [expr {$reset_share * $apb_period}] [get_ports presetn]
set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]

# ASYNCHRONOUS RESETS
# rst_n and presetn are asserted and released at any time and reach only the first stage of their ces_reset_sync.
# Each keeps a bound of one clk_core period to that stage, and no hold check, because the synchronizer takes
# either arrival.
set_max_delay 12.86 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
