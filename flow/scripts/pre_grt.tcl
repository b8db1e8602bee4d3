source [file join [file dirname [info script]] padding.tcl]

# ROUTING RESOURCES
# The lower layers carry the cell pins and the rails, so global routing leaves more of them free for detailed
# routing. GRT_LAYER_ADJUSTMENTS gives the share held back on met1 to met4.
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal met1-met4 -clock $::env(MIN_CLK_ROUTING_LAYER)-met4

# CLOCK WIRE RULES
# The 256 gated banks each span up to 1 mm of a channel, and their trees with double spacing filled the horizontal
# tracks of the south band (grt-2). FastRoute drops the rule one net at a time and starts its overflow iterations
# again for each, so the rule is cleared on every clock net before routing.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr cleared
}
puts "pre_grt: non-default rule cleared on $cleared clock nets"

# OVERFLOW KEPT
# While the overflow is kept (GLOBAL_ROUTE_ARGS), the flow's later incremental calls must keep it too, or they stop
# with GRT-0116. Each of them also gets five overflow iterations, as the first call has.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
      if {"-congestion_iterations" ni $args} { lappend args -congestion_iterations 5 }
    }
    uplevel 1 [list ::flow_global_route {*}$args]
  }
}
