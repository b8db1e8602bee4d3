# PORT-REGISTER SKEW IN THE ECO ROUND
# Sign-off holds the registers at the ports of each clock within 0.5 ns of their mean arrival (clk_core, func mode).
# route-7e read 0.516 ns at ss on 8 of 550: a read-data capture flop of g_jitter[0].u_hi (the last of scan chain 6),
# at the far end of a 500 um branch of a clkbuf_16 with four nearer loads, and seven packetizer registers on leaves of
# two more clkbuf_16 nets (one with seven loads over 611 um). Port registers are found here as scripts/clock_arrivals.tcl
# finds them (the endpoints of paths from the inputs, the startpoints of paths to the outputs). On route-7e's
# database with sign-off's ss parasitics their mean was 5.732 ns with the 5% derate, about 0.33 ns above sign-off's
# 5.134 ns before derate, so sign-off's limit stood 0.184 ns above this mean: registers more than 0.15 ns after it are
# late here. The leaves that clock late registers are grouped by the net that feeds them, and each group moves to a
# copy of that net's driver, with the same inputs, placed halfway between the driver and the group: the old driver
# keeps its other loads, and both nets get shorter.
if {![info exists port_skew_margin]} { set port_skew_margin 0.15 }
set port_skew_prefix eco${::eco_round}_port_skew

set port_clocks [dict create]
set data_inputs {}
# scan_en is free in the flow but held at 0 in sign-off's func mode, and its paths reach every scan flop.
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] ni {clk_core pclk scan_en}} { lappend data_inputs $port }
}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 1e30] {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} continue
  set inst [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {![llength $inst]} continue
  foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
    dict set port_clocks [get_full_name $pin] [get_full_name $clock]
  }
}
foreach path [find_timing_paths -to [get_ports * -filter "direction == output"] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1000 -slack_max 1e30] {
  set clock [get_property $path startpoint_clock]
  if {$clock eq ""} continue
  if {[catch {get_cells -of_objects [get_property $path startpoint]} inst] || ![llength $inst]} continue
  foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
    dict set port_clocks [get_full_name $pin] [get_full_name $clock]
  }
}
if {![dict size $port_clocks]} { error "eco_port_skew: no port register found" }

set arrivals [dict create]
dict for {name clock} $port_clocks {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { error "eco_port_skew: $name has no clock arrival" }
  dict lappend arrivals $clock [list $name $arrival]
}

set block [ord::get_db_block]
set leaves [dict create]
dict for {clock registers} $arrivals {
  set values [lmap register $registers {lindex $register 1}]
  set mean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
  set late 0
  foreach register $registers {
    lassign $register name arrival
    if {$arrival <= $mean + $port_skew_margin} continue
    incr late
    set leaf [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
    if {$leaf eq "NULL"} continue
    set leaf_name [[$leaf getInst] getName]
    if {![dict exists $leaves $leaf_name] || [lindex [dict get $leaves $leaf_name] 1] < $arrival} {
      dict set leaves $leaf_name [list $name $arrival]
    }
  }
  puts [format "eco_port_skew: %s, %d port registers, mean arrival %.3f ns at ss, %d later than %.3f ns" $clock \
    [llength $registers] $mean $late [expr {$mean + $port_skew_margin}]]
}

# Late leaves are grouped by the net that feeds them, and each group moves to one copy of that net's driver.
set groups [dict create]
dict for {leaf_name example} $leaves {
  set leaf [$block findInst $leaf_name]
  # The leaf's clock input: A of a buffer, CLK of a clock gate.
  set input "NULL"
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
  }
  if {$input eq "NULL"} {
    puts "eco_port_skew: $leaf_name ([[$leaf getMaster] getName]) has no clock input and is left as it is"
    continue
  }
  set branch [$input getNet]
  if {[$branch getFirstOutput] eq "NULL"} {
    puts "eco_port_skew: $leaf_name is fed from a port and is left as it is"
    continue
  }
  dict lappend groups [$branch getName] [list $input $example]
}

set copied 0
dict for {branch_name members} $groups {
  set branch [$block findNet $branch_name]
  set driver [$branch getFirstOutput]
  set loads 0
  foreach iterm [$branch getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads <= [llength $members]} {
    puts "eco_port_skew: every load of $branch_name feeds a late port register; it is left as it is"
    continue
  }
  set source [$driver getInst]
  lassign [$source getLocation] source_x source_y
  set latest [lindex [lsort -real -index 1 [lmap member $members {lindex $member 1}]] end]
  set xs {}
  set ys {}
  foreach member $members {
    lassign [[[lindex $member 0] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set leaf_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set leaf_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set copy [odb::dbInst_create $block [$source getMaster] ${port_skew_prefix}_$copied]
  set copy_net [odb::dbNet_create $block ${port_skew_prefix}_net_$copied]
  $copy_net setSigType CLOCK
  foreach iterm [$source getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach member $members {
    set input [lindex $member 0]
    $input disconnect
    $input connect $copy_net
  }
  $copy setLocation [expr {($source_x + $leaf_x) / 2}] [expr {($source_y + $leaf_y) / 2}]
  $copy setPlacementStatus PLACED
  puts [format "eco_port_skew: %d of the %d loads of %s (%s) moved to %s_%d, a copy placed halfway to them; latest:\
    %s at %.3f ns" [llength $members] $loads [$source getName] [[$source getMaster] getName] $port_skew_prefix $copied \
    {*}$latest]
  incr copied
}
puts "eco_port_skew: [dict size $leaves] leaf buffers drive late port registers, $copied copies of their drivers"
