# BUDGETS
if {$constraint_mode eq "shift"} {
    set apb_budget [expr {0.4 * $apb_period}]
} else {
    set apb_budget 10.0
}

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs

set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
