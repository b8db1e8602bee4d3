# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Read data comes after the falling edge and is taken at the next rising edge, so each macro must be clocked no later
# than its capture flops. Each SRAM clock pin joins the input net of the buffer that clocks the earliest of its
# capture flops, one buffer ahead of them. A write-only port follows the read port of its macro.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set file [open $::env(RESULTS_DIR)/sram_clock_pins.txt]
set sram_clock_pins [split [string trim [read $file]] \n]
close $file

# Input net of the tree cell that drives the clock pin of a flop.
proc tree_input {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} { error "sram_clocks: [$flop getName] has an undriven clock" }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[regexp {__clkbuf_} $master]} { return [[$cell findITerm A] getNet] }
  if {[regexp {__sdlclkp_} $master]} { return [[$cell findITerm CLK] getNet] }
  error "sram_clocks: [$flop getName] is clocked through $master"
}

foreach pin $sram_clock_pins {
  lassign $pin macro mterm
  set wrapper [regsub {/u_macro$} $macro {}]
  set port [string index $mterm end]
  set captures {}
  foreach reading [list $port [expr {1 - $port}]] {
    foreach inst [$block getInsts] {
      if {[string first "$wrapper/p${reading}_rdata" [$inst getName]] == 0 &&
          [regexp {__s?dfx} [[$inst getMaster] getName]]} {
        lappend captures $inst
      }
    }
    if {[llength $captures]} break
  }
  if {![llength $captures]} { error "sram_clocks: $wrapper has no capture flop" }

  set earliest ""
  foreach flop $captures {
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest [list $flop $arrival] }
  }
  set net [tree_input [lindex $earliest 0]]
  [[$block findInst $macro] findITerm $mterm] connect $net
  puts [format "sram_clocks: %s/%s on %s, ahead of %s at %.3f ns" $macro $mterm [$net getName] \
    [[lindex $earliest 0] getName] [lindex $earliest 1]]
}
