# CLOCK SLEW IN THE ECO ROUND
# Sign-off holds every clock pin to 150 ps of slew at tt, which the flow does not load. On cts-6d the same pins read
# 250 ps at tt and 373 ps at ss, so 0.22 ns at ss stands for the tt limit here. Each clock net with a register clock
# pin over it on the extracted wires gets a clkbuf_16 beside the load nearest its loads' centre, driving all of them.
# The registers behind it arrive one buffer later, which the hold and setup repair that follow take into account.
set clock_slew_limit 0.22
set slow_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {__s?dfx} [get_property [$pin instance] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  dict set slow_nets [$net getName] $net
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set done [dict create]
dict for {name net} $slow_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set centre_y [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best 0
  for {set index 1} {$index < [llength $xs]} {incr index} {
    if {abs([lindex $xs $index] - $centre_x) + abs([lindex $ys $index] - $centre_y) <
        abs([lindex $xs $best] - $centre_x) + abs([lindex $ys $best] - $centre_y)} {
      set best $index
    }
  }
  # Without -buffer_name the command crashed in naming the buffer (signal 11 in makeNewInstName).
  set number [dict size $done]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $name \
    -location [list [expr {[lindex $xs $best] / double($unit)}] [expr {[lindex $ys $best] / double($unit)}]] \
    -buffer_name eco_clock_slew_$number -net_name eco_clock_slew_net_$number
  dict set done $name 1
  puts "route_eco: clock net $name ([llength $xs] loads) buffered for slew"
}
puts "route_eco: [dict size $slow_nets] clock nets over $clock_slew_limit ns of slew at ss"
