# CLOCK SLEW IN THE ECO ROUND
# Sign-off holds every clock pin to 150 ps of slew at tt, which the flow does not load. On cts-6d the same pins read
# 250 ps at tt and 373 ps at ss, so 0.22 ns at ss stands for the tt limit here. Each clock net with a register clock
# pin over it on the extracted wires has its loads cut in two along the longer side of their box, and the far half
# moves to a copy of the net's driver (a clock buffer or a clock gate, with the same inputs) placed at that half's
# centre. The registers stay one cell from the same net above, so their arrival moves little: a buffer in series, as
# route-6's first ECO round placed, delayed its registers by one buffer and left a port register 0.88 ns after the
# mean at ss (port-register skew limit 0.5 ns).
set clock_slew_limit 0.22
# Names carry the round, since a second round on route-7 stopped on the first round's names.
set split_prefix eco${::eco_round}_clock_split
set slow_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {__s?dfx} [get_property [$pin instance] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set slow_nets [$net getName] $net
}
set block [ord::get_db_block]
set split 0
dict for {name net} $slow_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco_clock_slew: clock net $name is driven by a port and is left as it is"
    continue
  }
  set source [$driver getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 2} {
    puts "eco_clock_slew: clock net $name has a single load and is left as it is"
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  # The driver keeps the half nearer to it.
  lassign [$source getLocation] source_x source_y
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  set near [lindex [lindex $first 0] $axis]
  set far [lindex [lindex $second end] $axis]
  set here [expr {$axis == 1 ? $source_x : $source_y}]
  if {abs($here - $far) < abs($here - $near)} {
    set moved $first
  } else {
    set moved $second
  }
  set cx [expr {[::tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved])}]
  set cy [expr {[::tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved])}]
  set copy [odb::dbInst_create $block [$source getMaster] ${split_prefix}_$split]
  set copy_net [odb::dbNet_create $block ${split_prefix}_net_$split]
  $copy_net setSigType CLOCK
  foreach iterm [$source getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial] || ![$iterm isInputSignal]} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect $input
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
  $copy setPlacementStatus PLACED
  puts "eco_clock_slew: clock net $name ([llength $loads] loads, [[$source getMaster] getName]) split, [llength $moved]\
    loads to ${split_prefix}_$split"
  incr split
}
puts "eco_clock_slew: [dict size $slow_nets] clock nets over $clock_slew_limit ns of slew at ss, $split split"
