# BUDGETS
# In shift the functional ports get 40% of the 50 ns period each way.
if {$constraint_mode eq "shift"} {
    set packet_input [expr {0.4 * $core_period}]
    set packet_output $packet_input
    set slot_budget $packet_input
    set freq_output $packet_input
} else {
    set packet_input 4.5
    set packet_output 5.1
    set slot_budget 6.4
    set freq_output 7.0
}

# PACKET STREAMS
set packet_inputs [get_ports {psn_in_data* psn_in_keep* psn_in_last psn_in_valid psn_out_ready}]
set_input_delay {*}$core_clock -max $packet_input $packet_inputs
set_input_delay {*}$core_clock -min 0.0 $packet_inputs

set packet_outputs [get_ports {psn_out_data* psn_out_keep* psn_out_last psn_out_valid psn_in_ready}]
set_output_delay {*}$core_clock -max $packet_output $packet_outputs
set_output_delay {*}$core_clock -min 0.0 $packet_outputs

# TIMESLOT BUSES
set slot_inputs [get_ports {ts_in_data* ts_in_circuit* ts_in_fsync ts_in_valid ts_out_req ts_out_circuit* ts_out_fsync}]
set_input_delay {*}$core_clock -max $slot_budget $slot_inputs
set_input_delay {*}$core_clock -min 0.0 $slot_inputs

set slot_outputs [get_ports ts_out_data*]
set_output_delay {*}$core_clock -max $slot_budget $slot_outputs
set_output_delay {*}$core_clock -min 0.0 $slot_outputs

# FREQUENCY WORDS
set freq_outputs [get_ports {freq_word* freq_circuit* freq_valid}]
set_output_delay {*}$core_clock -max $freq_output $freq_outputs
set_output_delay {*}$core_clock -min 0.0 $freq_outputs
