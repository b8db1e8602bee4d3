source [file join [file dirname [info script]] padding.tcl]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAM clock pins on a macro tree of their own, which clocks them apart from the
# capture flops. They are taken off clk_core here and joined to the register tree after it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
}
foreach pin $sram_clock_pins {
  [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] disconnect
}
set file [open $::env(RESULTS_DIR)/sram_clock_pins.txt w]
puts $file [join $sram_clock_pins \n]
close $file
puts "pre_cts: [llength $sram_clock_pins] SRAM clock pins taken off clk_core"

# CLOCK PORT BUFFERS
# The tree's root stands in the middle of its sinks, and on route-2 the clk_core pin drove the 1.7 mm wire to it
# with 1.06 ns of slew at ss. Each clock port now drives one clkbuf_16 beside its pin, and the tree starts there.
set core [$block getCoreArea]
set inset [expr {10 * [$block getDbUnitsPerMicron]}]
foreach port {clk_core pclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${port}_port_buffer]
  set tree_net [odb::dbNet_create $block ${port}_port_tree]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  $buffer setLocation [expr {[$core xMin] + $inset}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "pre_cts: $port drives ${port}_port_buffer"
}

source [file join [file dirname [info script]] gate_clones.tcl]
