# PERIODS
if {$constraint_mode eq "shift"} {
    set core_period 50.0
    set apb_period 50.0
} else {
    set core_period 12.86
    set apb_period 20.0
}

# CLK_CORE
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# PCLK
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# TREE
# The flow sets clock_tree_built before it sources this file again after the tree, so that port budgets then count
# from the registers' mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
