# SRAM CLOCK BRANCHES
# Read data leaves a macro after the falling edge and is taken at the next rising edge, so each macro must be clocked
# no later than its first capture flop (scripts/clock_arrivals.tcl checks it at ss and ff). sram_clocks.tcl puts each
# SRAM clock pin on the net one buffer ahead of its earliest capture flop, but the macros' clock pins lie 1 to 2 mm
# north of the tree buffers that feed their capture flops. On 5_1_grt.odb of route-6 (placement parasitics) the
# packing pair's clocks hung on the far end of one leaf-level net, 0.30 ns after their first capture flop at ss and
# 0.23 ns after at ff, and that net's own flops arrived 0.7 ns after the rest of the tree.
#
# Each SRAM clock pin therefore gets a branch of its own, built after the tree and before its repair
# (post_cts.tcl): a tap buffer beside a tree buffer, a clkbuf_16 repeater for every 600 um of distance, and a
# clkbuf_16 beside the pin. The tree net that feeds the tap is the first one up from the pin's present net whose
# estimated arrival at the pin is at least sram_clock_margin ahead of the macro's first capture flop, with 0.45 ns for
# each repeated segment and 0.25 ns for the pin's buffer at ss (the root repeaters' figures in record 14). A macro's
# write port takes the same feed as its read port. Arrivals are read on placement parasitics.
estimate_parasitics -placement
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set sram_clock_margin 0.25
set sram_segment [expr {600 * $unit}]

# Input net of the clock buffer that drives a net, or "" at the top of the tree.
proc clock_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match *__clkbuf_* $master]} { return "" }
  return [[[$driver getInst] findITerm A] getNet]
}

proc sram_new_buffer {block name input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Earliest capture flop of a port's read data, at the worst corner.
proc sram_first_capture {block wrapper port} {
  set earliest ""
  foreach inst [$block getInsts] {
    if {[string first "$wrapper/p${port}_rdata" [$inst getName]] != 0} continue
    if {![regexp {__s?dfx} [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  return $earliest
}

set count 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  set wrapper [regsub {/u_macro$} [$inst getName] {}]
  set name [regsub -all {[][\\]} $wrapper _]
  set targets [dict create]
  foreach port {0 1} {
    set first [sram_first_capture $block $wrapper $port]
    if {$first ne ""} { dict set targets clk$port $first }
  }
  if {![dict exists $targets clk1]} { error "sram_branches: $wrapper has no capture flop on its read port" }
  if {![dict exists $targets clk0]} { dict set targets clk0 [dict get $targets clk1] }

  foreach mterm {clk1 clk0} {
    set iterm [$inst findITerm $mterm]
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set target [dict get $targets $mterm]
    if {$mterm eq "clk0" && $target == [dict get $targets clk1]} {
      # A write-only port takes its read port's feed, with repeaters for its own distance.
      lassign $read_feed net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set segments [expr {max(1, int(ceil($distance / double($sram_segment))))}]
      set driver [[$net getFirstOutput] getInst]
      set estimate [expr {[get_property [get_pins "[$driver getName]/X"] arrival_max_rise] + 0.45 * $segments + 0.25}]
      set feed [list $net $x $y $segments $estimate]
    } else {
      set feed ""
      set net [clock_source $old]
      while {$net ne ""} {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set segments [expr {max(1, int(ceil($distance / double($sram_segment))))}]
        set estimate [expr {[get_property [get_pins "[$driver getName]/X"] arrival_max_rise] + 0.45 * $segments + 0.25}]
        set feed [list $net $x $y $segments $estimate]
        if {$estimate <= $target - $sram_clock_margin} break
        set net [clock_source $net]
      }
      if {$feed eq ""} { error "sram_branches: $wrapper/$mterm has no clock buffer above it" }
      if {$mterm eq "clk1"} { set read_feed $feed }
    }
    lassign $feed source x y segments estimate
    # Tap beside the feeding buffer, repeaters on the line to the pin, and a buffer beside the pin.
    set net $source
    for {set index 0} {$index < $segments} {incr index} {
      set fraction [expr {double($index) / $segments}]
      set net [sram_new_buffer $block sram_branch_${name}_${mterm}_$index $net \
        [expr {$x + $fraction * ($pin_x - $x)}] [expr {$y + $fraction * ($pin_y - $y)}]]
    }
    set net [sram_new_buffer $block sram_branch_${name}_${mterm}_pin $net $pin_x $pin_y]
    $iterm disconnect
    $iterm connect $net
    puts [format "sram_branches: %s/%s from %s to a branch of %d buffers on %s, estimated %.3f ns against its first\
      capture flop at %.3f ns" $wrapper $mterm [$old getName] [expr {$segments + 1}] [$source getName] $estimate $target]
    incr count
  }
}
puts "sram_branches: $count SRAM clock pins on branches of their own"
